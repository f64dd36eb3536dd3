Closure and release runs
========================

The closure changes (four-entry completion FIFO, the back-invalidate's
wait for earlier completions, the slice's completion credits from four,
the top's denser M7 and M8 straps) were laid out and signed off together,
first in the working build and then in a clean checkout.

Preview in the working build
----------------------------

``make layout`` on the merged RTL (commit ``38b926d``) and a whole run of
each level (``signoff/filter_slice`` and ``signoff/snoop_filter`` of the
working build, 23:44 to 00:31):

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail bench_lookups_per_cycle_all_slices: 4, recorded as 3.661 (within 0.0732)
   SIGNOFF FAIL filter_slice (not signed off): 28 passed; failed: record

   ERROR rtl          0 of 1 items passed, 133 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  levels       0 of 1 items passed, 0 s
           fail filter_slice: no run of its own has judged this GDS
   SIGNOFF FAIL snoop_filter (not signed off): 27 passed; failed: rtl, levels; open: record

The slice's record failed because its figures had moved (the all-slices
throughput from 3.661 to 4.000), and the top's levels item because that
slice run had failed. The RTL comparison of the top could not read the
completion FIFO's spare words, which the reader collected into a memory
cell. They were made packed arrays (commit ``6a00c89``), and the bench
passed again (run ``bench_int2``). With the slices' power left out by the
failing levels item, that run's static drop (0.17%) says nothing of the
grid.

Final run
---------

Run ``release``: a clean clone of commit ``a7597cf`` with an empty
``build/``, ``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record``, from 00:43 to 02:10 (5,217 s). A first start
with ``--record --release`` together was refused by the sign-off command
("CI and releases compare figures with the record; write it in a run of
your own"), and its ``build/`` was emptied before this run.

.. code-block:: text

   SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record item is not applicable in a run that writes the record. The
figures it wrote are committed in ``runs/signoff.csv`` (commit
``1b46dad``).

.. list-table::
   :header-rows: 1

   * - figure
     - slice, ``signoff_r7``
     - slice, final
     - top, earlier whole run
     - top, final
   * - setup slack at SS
     - +64.3 ps (e)
     - +73.7 ps (e)
     - +58.3 ps
     - +55.9 ps
   * - hold slack at FF
     - +7.8 ps
     - +7.9 ps
     - +8.6 ps
     - +8.4 ps
   * - static IR drop
     - 0.75%
     - 0.75%
     - 2.14% VDD, 2.19% VSS
     - 1.55%
   * - power at TT
     - 29.3 mW
     - 29.5 mW
     - 246.2 mW
     - 248.7 mW
   * - cells at synthesis
     - 22,724
     - 22,751
     - 28,588
     - 29,556
   * - lookups a cycle, all slices
     - 3.661
     - 4.000
     - 3.661
     - 4.000
   * - mutants caught
     - 86.7%
     - 86.7%
     - not read
     - 96.7%

(e) passes through an SRAM macro and rests on its typical-only view.

Own checks in the same run:

.. code-block:: text

   check-floorplan: 0 checks failed; check-floorplan-cases: the case fails as it should
   vt-report: no SLVT instance; LVT 5.4% of the slice's and 16.4% of the top's final instances
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   scan shift filter_slice: PASS, 4 chains of 5647 flops in all shift the pattern intact
   scan shift snoop_filter: PASS, 40 chains of 54755 flops in all shift the pattern intact
   exceptions filter_slice func, filter_slice shift, snoop_filter func, snoop_filter shift: PASS
   FLAT TIMING PASS

.. code-block:: text

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS  ins min  ins max ins mean    skew
   SS     func        66.6        0.0      22.1        0.0    440.4    510.4    463.6    70.1
   SS     shift      281.3        0.0      22.1        0.0    440.4    510.4    463.6    70.1
   FF     func       323.2        0.0       8.3        0.0    278.1    336.9    295.8    58.7
   FF     shift      700.3        0.0       8.3        0.0    278.1    336.9    295.8    58.7

The hand-off then stopped at the check of the top's Liberty view, so
``make signoff`` ended with exit status 2:

.. code-block:: text

   MISS rc1_req_valid hold: routed -360.0, view -380.0 ps
   liberty check snoop_filter SS: FAIL
   MISS rc1_req_valid hold: routed -283.8, view -297.2 ps
   liberty check snoop_filter TT: FAIL
   liberty check snoop_filter FF: PASS

The view reads 20.0 ps less hold slack than the routed top through
``rc1_req_valid`` at SS and 13.4 ps at TT, beyond the check's bound of
10 ps on the pessimistic side. Setup through every port agrees within
1.2 ps. The worst routed hold path through that port ends at
``g_root[1].u_root_port.ready_q`` through an AND2, an AND3 and an OA331.
The cause of the difference has not been found. It does not come from the
check's ideal input slews: with a 20 ps transition set on every input in
both sessions (a copy of the check's constraints, work folder outside the
build), the difference stayed 20.0 ps. A view written instead by OpenSTA's
own ``write_timing_model`` from the same netlist, parasitics and
constraints (scratch run) read up to 41.6 ps more slack than the routed
top at other ports (``fab_in_data`` setup and hold), so the layout tool's
view, 20 ps pessimistic at one port, is kept. In the fall hold table of
``rc1_req_valid`` the view's first entry is 372.0 ps, where the routed
top's requirement is 352.0 ps before the 8 ps uncertainty, which points at
a minimum data path 20 ps shorter in the view writer's timer than in
OpenSTA. The view is pessimistic
there, so a chip that meets hold against it meets it against the routed
top, but the check stays failing and is a listed miss. The check stopped
the hand-off before its equivalence checks and its manifest. The target
now runs every check and writes the manifest before it fails (commit
``d1f4d20``), and ``make handoff`` was run again in the same checkout at
that commit (02:11 to 02:17). It gave the same Liberty results, passed the
rest and wrote the manifest of 34 files, then failed on the Liberty check:

.. code-block:: text

   lef check: PASS                                    (slice 347 pins, top 1027 pins, each against its DEF)
   equivalence of filter_slice: exit 0                (EQUIVALENT, scan_en held at 0)
   equivalence of snoop_filter: exit 0                (EQUIVALENT, the eight slices boxed)
   liberty check snoop_filter SS: FAIL, TT: FAIL, FF: PASS
   handoff exit 2

Worst hold paths
----------------

The worst hold paths of the final run at FF in functional mode, from each
level's sign-off report (``timing/func/FF/hold.rpt``). The slack includes
the 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - slack
     - path
   * - slice
     - +7.9 ps
     - ``req_data[52]`` to ``req_data_q[52]``
   * - slice
     - +8.1 ps
     - ``fsnp_data[23]`` to ``fsnp_data_q[23]``
   * - slice
     - +8.4 ps
     - ``u_pending.g_entry[26].u_payload.q[19]`` to ``g_entry[24]``
   * - top
     - +8.4 ps
     - ``u_fabric_in.g_entry[3].entry_q[36]`` to ``g_entry[0].entry_q[36]``
   * - top
     - +10.9 ps
     - ``g_root[0].u_root_port.g_entry[1].entry_q[58]`` to ``g_entry[0]``
   * - flat, both levels
     - +8.3 ps
     - ``g_root[2].u_root_port.g_entry[2].entry_q[53]`` to ``g_root[3].u_root_port.slot_popped[0]`` (scan-in pin)

Release runs
------------

In the same checkout, with the record that the final run wrote,
``signoff run signoff/<level>.toml --release`` on each level
(``release/filter_slice``, ``release/snoop_filter``):

.. code-block:: text

   SIGNOFF PASS filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's ran from 01:07 to 01:38 and the top's from 01:58 to 02:57,
beside the final run's own checks and hand-off. Every figure of each level
lay within 2% of the record (the record item passed at both).

Final run at 2d8e9a4
--------------------

After the hand-off's Liberty check was mended (``runs/handoff.rst``), the
throughput run was added to both benches (``runs/throughput.rst``) and CI
was reworked, the whole build was run again. Run ``final``: a clean clone
of commit ``2d8e9a4`` with an empty ``build/``, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, from 05:17 to 06:49 (5,489 s), ending with exit
status 0.

.. code-block:: text

   SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-floorplan: 0 checks failed (the placed slice); routing_to_m7.mk: check failed as it should
   vt-report: no SLVT instance; LVT 5.4% of the slice's and 16.4% of the top's final instances
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   scan shift filter_slice: PASS, 4 chains of 5647 flops in all shift the pattern intact
   scan shift snoop_filter: PASS, 40 chains of 54755 flops in all shift the pattern intact
   FLAT TIMING PASS      (SS func +66.6 ps setup, FF func +8.3 ps hold, insertion 440.4 to 510.4 ps, skew 70.1 ps)
   exceptions filter_slice func, filter_slice shift, snoop_filter func, snoop_filter shift: PASS
   lef check: PASS, lvs netlist check: PASS (both levels)
   liberty check filter_slice SS, TT, FF: PASS; liberty check snoop_filter SS, TT, FF: PASS
   equivalence of filter_slice: exit 0; equivalence of snoop_filter: exit 0
   39 files in build/handoff/MANIFEST

Three of the 39 lines of the hand-off's manifest, with the header (paths
shown from the checkout):

.. code-block:: text

   # file  sha256  commit  run
   snoop_filter/snoop_filter.gds  8dcbcc1f2a253f692bf699c706e6e7bcd99bcbef8c0c6cbcbeb734d2f59b189f  2d8e9a4  top layout final stage (make top-final) build/snoop_filter/final/snoop_filter.gds
   snoop_filter/snoop_filter.lef  7498461929202833f53f9cfe900736f4fcca0cdaf35b4e12a6e727c4ad76f491  2d8e9a4  make handoff session build/snoop_filter/layout/logs/asap7/snoop_filter/base/handoff_views_SS.log
   snoop_filter/snoop_filter_SS.lib  6fe47dd43b404a6b55a3162a74f7ba8f57b6832d18c365bdb81eb8335535bb41  2d8e9a4  make handoff session build/snoop_filter/layout/logs/asap7/snoop_filter/base/handoff_views_SS.log

The final DEFs of both levels have the sha256 of run ``release``
(``6c9de944`` for the slice and ``01af5e12`` for the top), and with the
date fields of their library and cell records masked the GDS streams are
identical too (5,146,325 and 14,893,703 records), so the layouts and the
pictures of both levels are unchanged. Compared item by item, the
two runs' sign-off figures differ only in the testbench's longest run
(33,641 to 37,603 cycles, the new ``throughput`` run) and the RTL
simulation time. The record written by this run equals the committed
``runs/signoff.csv``, which therefore did not change.

The release runs in the same checkout, with ``signoff/pending`` holding the
project's own row for the placed top's slack:

.. code-block:: text

   SIGNOFF PASS filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's ran from 05:49 to 06:14 beside the top's sign-off, and the
top's from 06:35 to 07:30 beside the own checks and the
hand-off. Every figure of both release runs equals that of the
record run except the RTL simulation time, and the record item passed at
both. The project's own row in ``signoff/pending`` did not stop either
release run.

Not run
-------

Flat timing at TT and the dynamic drop were not run. The hand-off's LVS
netlists were compared with the final netlists by the project's own
structural check, not run through LVS against the GDS.

Release 1.1 (run r11)
---------------------

Release 1.1 changes the slice's RTL (the update guard, review row MF-7) and
carries the change into release 1.0's routed slice by a scripted ECO
(``runs/eco_1_1.rst``); the top keeps release 1.0's routed layout. Run
``r11``: a clean clone of commit ``c078464`` with an empty ``build/``,
``make signoff THREADS=8``, 14:39 to 18:07, ending with exit status 2: every
sign-off check, own check and hand-off check passed but the top's hand-off
equivalence, which ran without its hints (``build/snoop_filter/synth/stages``:
release 1.1 takes release 1.0's top netlist and no longer synthesizes the top)
and gave no verdict. Commit ``d66a192`` points those hints at release 1.0's
top synthesis, and ``make handoff`` run again in the same checkout (at
``d66a192``) ended with exit status 0, every hand-off check passing::

   equivalence of filter_slice: exit 0
   equivalence of snoop_filter: exit 0

The top's equivalence read none of its hints' stages (the slices in them are
not boxes) and proved the top without them.
It built release 1.0 again from its commit and found its final DEFs equal to
run ``final``'s, then the ECO, the slice's sign-off, the slice's views from
that sign-off's extraction, the top's final stage, the top's sign-off, the
own checks and the hand-off.

.. code-block:: text

   cd build/release_1_0/src && sha256sum -c flow/release_1_0.sha256
   build/filter_slice/final/filter_slice.def: OK
   build/snoop_filter/final/snoop_filter.def: OK
   eco: netlist: 189 instances added (48 scan flops), 7 pins moved, 0 instances removed
   eco: scan: chains of 1423, 1424, 1424, 1424 flops after the ECO
   eco: placement: 0 1.0 instances moved (fill aside)
   slice-lef-check: the slice's LEF equals release 1.0's
   SIGNOFF PASS filter_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   top-def-check: the top's final DEF is release 1.0's
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tests/cases/check_floorplan/routing_to_m7.mk: check failed as it should
   build/filter_slice/final/filter_slice.def    64104     3622      0      0      5      0    67731    5.3
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   scan shift filter_slice: PASS, 4 chains of 5695 flops in all shift the pattern intact
   SS     func        63.8        0.0      22.1        0.0    440.5    510.4    463.8    70.0   0.39%
   FF     func       323.9        0.0       8.2        0.0    278.2    336.9    296.0    58.6   0.39%
   FLAT TIMING PASS
   exceptions snoop_filter func: PASS
   credit_count_three: run failed as it should
   scan shift snoop_filter: PASS, 40 chains of 55139 flops in all shift the pattern intact
   liberty check filter_slice SS: PASS   (hold: largest difference -0.5 ps, snp_data[40])
   liberty check snoop_filter SS: PASS
   equivalence of filter_slice: exit 0
   make[3]: *** [tools/equiv.mk:31: handoff-equiv-top] Error 1
   EXIT 2

The slice's record rows were renewed by ``signoff run --record`` in a run of
its own on the same layout; the top's were not, since the top's record run
in the working checkout failed its levels item there and counted no slice
power (12.4 mW), so its rows were discarded (the slice's final DEF has the same sha256,
``5f799843``, in the working checkout and in ``r11``; the top's is release
1.0's, ``01af5e12``). The release runs:

.. code-block:: text

   filter_slice (working checkout, against the renewed slice rows):
   SIGNOFF PASS filter_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   snoop_filter (r11's checkout, against release 1.0's top rows): still running at landing;
   passed so far: lock size placement structure design crossings grid parasitics electrical
   slack corners equiv lvs macros bench rtl power coverage ir routing

That top release run was ended by the session's stop before it finished.

Release 1.1 (run r12)
---------------------

Run ``r12``: a clean clone of commit ``e2eb698`` (release 1.1: ``r11``'s
commit with the hint mended and the guard's fault cases written again) with
an empty ``build/``, ``make signoff THREADS=8``, 19:03 to 22:47 (224
minutes, with a top ``--record`` run of 6 threads and the guard's
simulations beside it), exit status 0. Lines from its log:

.. code-block:: text

   cd build/release_1_0/src && sha256sum -c flow/release_1_0.sha256
   build/filter_slice/final/filter_slice.def: OK
   build/snoop_filter/final/snoop_filter.def: OK
   eco: netlist: 189 instances added (48 scan flops), 7 pins moved, 0 instances removed
   eco: scan: chains of 1423, 1424, 1424, 1424 flops after the ECO
   eco: repair: 27 buffers and delay cells added on the new logic
   eco: added: 216 cells in x 34.3 to 80.7 um, y 48.9 to 78.0 um
   eco: placement: 0 1.0 instances moved (fill aside) 
   slice-lef-check: the slice's LEF equals release 1.0's
   SIGNOFF PASS filter_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   top-def-check: the top's final DEF is release 1.0's
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tests/cases/check_floorplan/routing_to_m7.mk: check failed as it should
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   scan shift filter_slice: PASS, 4 chains of 5695 flops in all shift the pattern intact
   SS     func        63.8        0.0      22.1        0.0    440.5    510.4    463.8    70.0   0.39%
   FF     func       323.9        0.0       8.2        0.0    278.2    336.9    296.0    58.6   0.39%
   FLAT TIMING PASS
   core_clk flat: 55112 sinks, insertion 434.5 to 502.0 ps, skew 67.4 ps
   exceptions snoop_filter func: PASS
   credit_count_three: run failed as it should
   scan shift snoop_filter: PASS, 40 chains of 55139 flops in all shift the pattern intact
   liberty check filter_slice SS: PASS
   liberty check snoop_filter SS: PASS
   equivalence of filter_slice: exit 0, log /var/cache/sperrylite-sf/r12/handoff_work/equiv_filter_slice/run.log
   equivalence of snoop_filter: exit 0, log /var/cache/sperrylite-sf/r12/handoff_work/equiv_snoop_filter/run.log
   39 files in build/handoff/MANIFEST
   real	224m3.417s
   EXIT 0

The slice's final DEF (sha256 ``5f799843``), the top's (``01af5e12``,
release 1.0's) and the slice's three views from its sign-off extraction are
byte for byte those of ``r11``. The GDS files of both levels have the same
records as ``r11``'s but for their dates: compared record by record, only the
library's and the structures' begin records (BGNLIB, BGNSTR) differ.

The record and release runs are those of Release 1.1 in the README:
the slice's ``--record`` (PASS, 29 checks) and ``--release`` (PASS, 30
checks) runs in the working checkout, and the top's ``--record`` run in
``r11``'s checkout (``record/snoop_filter``, 18:52 to 21:30)::

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults

With the renewed rows committed (``08e33cc``), ``signoff run --release`` on
each level in ``r11``'s checkout at that commit, whose layouts and views are
``r12``'s (``release/snoop_filter`` 21:30 to 23:58, ``release/filter_slice``
22:48 to 00:02, 6 and 4 threads)::

   snoop_filter:
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   filter_slice:
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS filter_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
