Slice outline of release 2.0.2
==============================

Release 2.0.2 adds the line's set to each completion the slice sends
(``SCPL`` grows from 25 to 33 bits), so that the completion FIFO beside the
slice can keep a held line's completion behind the older fills of its set.
The first clean run of the release, ``r27``, signed off both levels, but
the floorplan check failed on the routed slice::

   FAIL utilization            55.2% of 13648 um2 (30528 cells, 5 macros), 52 +- 3 wanted

Release 2.0.1 had routed at 54.7% in the same core of 383 rows. The set
field and the logic behind it added about 0.5 points and took the slice out
of the band. The routed slice's area splits as follows (``r27``'s final
database, counted by master and instance name):

.. list-table::
   :header-rows: 1

   * - part
     - instances
     - area (um2)
   * - SRAM macros
     - 5
     - 2,896.7
   * - scan flops
     - 5,750
     - 2,101.4
   * - logic
     - 18,006
     - 2,032.6
   * - repair buffers
     - 2,181
     - 192.0
   * - clock tree
     - 968
     - 113.4
   * - hold buffers
     - 1,750
     - 139.4
   * - taps
     - 1,873
     - 54.6

The flops and the logic are the RTL's, and the buffers and the tree add
only 445 um2, so no flow setting could take back three points. The outline
bound of the specification's limits (14,200 um2 of die) leaves room for
six more rows at the present width: 389 rows, a die of 132.408 by
107.19 um (14,193 um2). The top is laid out from the slice's LEF, so its die
grows to 567.7 by 275.4 um (156,353 um2, against the bound of 157,000),
and the supply bumps' feed points were written again by ``make
top-bumps``. At 52% the slice would need about 260 um2 fewer cells or a die
of about 14,700 um2, which the bound does not allow, so the requirement's
52% itself is not met.

Trial layout ``w28`` (a copy of ``r27``'s build, the committed netlists,
``THREADS=8``) judged the change before the clean run: the slice placed at
52.2% and routed at 53.9% (30,248 cells), and both levels passed their
sign-off there.

.. list-table::
   :header-rows: 1

   * - figure
     - 383 rows (``r27``)
     - 389 rows (``w28``)
   * - slice die
     - 132.408 x 105.57 um, 13,978 um2
     - 132.408 x 107.19 um, 14,193 um2
   * - utilization, placed / routed
     - 53.0% (CI) / 55.2%
     - 52.2% / 53.9%
   * - slice setup / hold at sign-off
     - +54.9 (e) / +7.4 ps
     - +34.6 / +8.3 ps
   * - top die
     - 567.7 x 272.2 um, 154,514 um2
     - 567.7 x 275.4 um, 156,353 um2
   * - top setup / hold at sign-off
     - +25.3 / +5.2 ps
     - +10.7 / +4.7 ps
   * - top static drop
     - 1.66%
     - 1.49%

The slice's worst setup path at sign-off moved from the update stage's
field register to a path from the pending table's open flags
(``u_pending.open[17]``) into the compare stage's free-entry count
(``u_compare.r_free_miss``), which passes no macro; the placement of the
taller core differs throughout, and the path was not traced further. The
top lost 14.6 ps of setup slack at sign-off; its worst path runs from a
root port's FIFO entry (``g_root[1].u_root_port.g_entry[1].entry_q[50]``)
into a completion port's queue flag (``g_cpl[1].u_cpl_port.u_ns_queue.empty_q``),
and the top's flow reads +9.2 ps at the end of routing against +19.1 ps in
``r27``.

Clean run
---------

The clean run ``r29`` of the release commit laid out both levels from
synthesis. Its slice equals ``w28``'s: 53.9% after routing (30,248 cells,
4,514 um2), setup +34.6 ps, hold +8.3 ps, and the floorplan check passed::

   PASS utilization            53.9% of 13861 um2 (30248 cells, 5 macros), 52 +- 3 wanted

Its top was synthesized from a clean build with the new slice's timing
views, whereas ``w28`` started from a copy of ``r27``'s build, and the
top's figures differ from the trial's: 39,563 cells at synthesis, setup +5.5 ps and hold +6.2 ps at
sign-off, +18.2 ps and +6.2 ps flat over both levels, static drop 1.49%
and 270.3 mW. The top's worst setup path at sign-off runs from the port
``rc2_req_valid`` into ``g_root[2].u_root_port.g_entry[0].entry_q[6]``
against the port's budget, and the same path is worst in the flat run.
Both levels signed off, and the top kept 5.5 ps of its 25.3 ps margin of
``r27``.
