Routed top and its sign-off runs
================================

The top was taken through clock tree, routing on M2 to M7, fill and the
merged GDS on the 567.7 by 272.2 um die, first with the placed slice's
views (commit ``adc1000``) and then with the routed slice's. Slack below is
the layout's report after the clock tree at SS (WNS) and its hold figure,
since the routed top is timed by the sign-off runs.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at CTS
     - hold at CTS
     - clock skew, flat
     - overflow
     - DRC
   * - ``top_cts/route1`` (17:18)
     - first routed top
     - n/a
     - n/a
     - n/a
     - 36
     - 0
   * - ``top_cts/real1`` (17:40)
     - routed slice views, density 0.35
     - +41.3 ps
     - +10.1 ps
     - 43.4 ps
     - 401
     - 0
   * - ``top_cts/real2`` (17:54)
     - placement density 0.45
     - +18.5 ps
     - +11.2 ps
     - 36.8 ps
     - 19
     - 0
   * - ``top_cts/real4`` (18:08)
     - held buffers on the data ports
     - +41.2 ps
     - +8.2 ps
     - 47.5 ps
     - 136
     - 0

The 401 overflowed edges of ``real1`` lay across the band's middle cut. A
placement density of 0.45 spread the band's cells and brought them to 19
in ``real2`` (commit ``31df702`` quotes 14 from another run at the same
settings). The count varies from run to run at one setting (commit
``6b5716f``), and ``real4`` came out at 136. The detailed router ended with
0 violations in every run. The flat clock
figures combine the trunk, the top's trees and each slice's own insertion
of about 241 ps (insertion 499.2 to 546.7 ps in ``real4``).

Timing sign-off
---------------

``top_cts/so_timing`` timed the routed top with the slices' Liberty views
and failed on one item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_write
   figures: period_ns=1.176 setup_slack_ns=0.095504 hold_slack_ns=0.011939
            timed_endpoints=22008 exceptions=20 excepted_endpoints=11338

Setup slack is +95.5 ps and hold +11.9 ps, with 470.5 ps of clock latency
and 55.5 ps of skew. Timing repair had removed the port buffer of
``reg_write``, so its pin met logic directly. Every switching data port
that repair left without a buffer now gets a held one (commit
``6f56b3b``). Note that 11,338 of the 22,008 timed endpoints fall under one
of the 20 exceptions, so the setup figure covers only the rest. Which
exceptions take them was not checked.

Full sign-off
-------------

``snoop_filter/signoff_r1`` started on ``real4`` and was still in its DRC
item when this record was written. These items had failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ioc_binv_ready
   fail constant_output: 8 constant outputs not listed ...: scan_out[32], scan_out[33], ...
   fail unread_input: 8 unread inputs not listed ...: scan_in[32], scan_in[33], ...
   fail reset/core_rst_n: core_rst_n reaches u_slice0.core_rst_n, which is no flip-flop,
        ... and 2424 more
   error run: with no mutant on, run test=collide of sf_tb does not pass on the RTL as
        Yosys reads it: ... victim back-invalidate for line 0x9604b, expected line 0x9704b
   fail synth/test=workload: ... ERROR cycle 5: reg_ack raised while the core is in
        reset or initializing          (0 of 22 gate-level runs pass)

.. list-table::
   :header-rows: 1

   * - item
     - diagnosis
     - state
   * - electrical, ``ioc_binv_ready``
     - the routing stage's repair removed the port buffer again
     - buffers held through routing as well (``01330e4``), not yet rerun
   * - structure, ``scan_in[39:32]`` and ``scan_out[39:32]``
     - the top's own chains are not yet stitched
     - open
   * - crossings, ``reset/core_rst_n``
     - the raw reset reaches 2,435 top registers again (see ``reset_crossings.rst``)
     - open, not diagnosed
   * - mutants
     - the collide run fails on the RTL as Yosys reads it
     - open, also at the slice
   * - gate-level simulation
     - ``reg_ack`` rises in reset or initialization
     - open, also at the slice

Lock, size, placement, design, equivalence (with ``scan_en`` at 0), grid,
parasitics, slack (42 of 42 items), corners, LVS, macros, bench (15 of
15), constrained, clocks, exceptions, SDC, RTL comparison, coverage,
routing, power and IR drop passed. Power and IR drop rest on the slices'
assumed macro power and are estimates, and the slices are timed through
their views, not flat.

Not yet checked
---------------

The top's DRC result, its ``report.json`` and its slack figures were not
yet written. The top has not been signed off, and no run has checked it
with its scan chains stitched.

Whole run on the current RTL
----------------------------

The top was laid out again from the RTL of commit 7b1b64b (reset pins
sampled by their synchronizers, chain 39 on the register clock) with the
views of the routed slice of 41 entries, and run whole as
``signoff/snoop_filter``. Its scan chains are stitched. It ended:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1486 s
           fail drop/VDD: 2.1369 % (at most 2), 15 mV at u_slice0 (70.284, 54.627)
           fail drop/VSS: 2.186 % (at most 2), 15.3 mV at u_slice6 (497.436, 56.943)
   FAIL  levels       0 of 1 items passed, 0 s
           fail filter_slice: build/signoff/filter_slice/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL snoop_filter (not signed off): 27 passed; failed: ir, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run ``snoop_filter/signoff_r1``
     - this run
   * - setup slack at SS
     - +69.0 ps
     - +58.3 ps
   * - hold slack at FF
     - +9.5 ps
     - +8.6 ps
   * - crossings
     - reset and chain 39 failed
     - passed
   * - shift-mode slack
     - -3.43 ns
     - passed
   * - static IR drop
     - 0.21%
     - 2.14% VDD, 2.19% VSS

The IR figure is ten times the earlier run's, and the cause of that change
has not been found. Where the drop builds up between the top's feed points
and the slices' M6 straps has not been analysed either. The levels item read a slice run
that failed on a testbench changed during it; the slice's later whole runs
are on the same GDS and RTL. DRC passed on all windows in this run.
