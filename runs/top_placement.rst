First top placement
===================

The top was first placed with a provisional slice view (121 by 100 um,
pins on the band edge). Run ``top_layout/run1`` reached +74.6 ps of setup
slack at the slow corner with ideal clocks, no gcell of the band over
capacity and a worst band cut of 86% of the raw horizontal tracks
(commit ``ab7f8a9``).

Placement guides
----------------

Guides that held the registers and gates of each unit (a root port, for
example) in a box over its slice column were tried in ``top_layout/run2_guides``. The placer closes a
guide's box to all other cells, so the band's middle was squeezed::

   worst slack max 10.7
   M2: 604 of 419528 gcells over capacity
   M4: 850 of 419528 gcells over capacity
   M6: 566 of 419528 gcells over capacity

Slack fell from +74.6 to +10.7 ps and 2,045 gcells went over capacity
(M2 to M7 together). The guides were dropped and never committed.

Boundary registers
------------------

Placed with the slice's own view, the top failed at the slow corner with
ideal clocks: -93.6 ps of worst slack and -966 ps of TNS. The failing
paths started at slice outputs, which entered the arbiters without a
register on the top side, and at root-port inputs, which passed the FIFO
and ready logic before their first flop. The report of that run was overwritten, and these figures come
from commit ``655f271``.

The fix was made in the RTL (commit ``655f271``). Every slice output now
lands in a two-entry FIFO beside its slice whose head is written straight
from the slice pins, the arbiters work from these heads in one cycle,
credit counters are thermometer flags, and the root-port and fabric FIFOs
drive ready from registers. The snoop path stays at 10 cycles and
completions take one cycle more. Run ``top_fix2/b``::

   tns max 0.0
   wns max 0.0
   worst slack max 37.6
   worst band cut at x 251.4 um: 3180 of 3306 horizontal tracks, 96.2 %

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - ``top_fix2/b``
   * - worst setup slack, SS
     - -93.6 ps
     - +37.6 ps
   * - TNS
     - -966 ps
     - 0
   * - top cells (synthesis)
     - 28,944
     - 28,541
   * - top flops
     - 9,702
     - 9,223
   * - gcells over capacity
     - not kept
     - 122 (all edges with free tracks)

The number of failing endpoints before the fix was not kept. Hold was not
timed in these placed runs, and the band cut of 96.2% was left for the
routing runs (see ``top_routed.rst``).

Placed timing against the routed top
------------------------------------

Placed with the routed slice's views, the top reports -110.7 ps of setup
slack at the slow corner (``snoop_filter/layout_m8``, the layout of the
present grid; -110.9 ps in ``base_run``, a layout of the earlier grid). The worst path is the
scan feed-through from ``u_slice6/scan_out[2]`` to the port
``scan_out[26]``, 555 um across the die. Its clock side reads:

.. code-block:: text

   -224.9 -224.9   clock network delay (ideal)
      0.0 -224.9 ^ u_slice6/core_clk (filter_slice)
    335.3  110.4 ^ u_slice6/scan_out[2] (filter_slice)
   ...
   -470.4  670.6   output external delay
           -110.7   slack (VIOLATED)

With ideal clocks the timer already moves each slice's clock pin back by
the first entry of the view's ``max_clock_tree_path`` (224.9 ps), so the
slice's registers launch and capture at the ideal edge, as the top's
registers do. The slice's insertion is therefore not missing from the
placed figure. A planned latency of 300 ps (the trunk budget of the
specification) on the slices' clock pins and 524.9 ps on the clock was
tried on the same placement (run ``ir_study/latency_probe``, with
``set_clock_latency`` on the clock and on ``u_slice*/core_clk``). It counted the insertion twice and the worst
slack fell to -274.1 ps, on ``scan_in[31]`` into ``u_slice7``, because the
input delays move with the clock's ideal latency. It was not taken into
the flow, and neither SDC was changed.

The gap to the routed top comes from timing repair. Placement only
repairs slew and load, and the long feed-throughs stay unrepaired until
the repair that follows the clock tree:

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - ``base_run``, grid of the whole run
     - ``snoop_filter/layout_m8``
   * - placed, ideal clocks
     - -110.9 ps, TNS -257.2 ps
     - -110.7 ps, TNS -335.9 ps
   * - placed, planned latency on the clock and slice pins
     - not run
     - -274.1 ps, TNS -2,068.6 ps
   * - after the clock tree, before repair
     - -147.0 ps, 259 endpoints, TNS -6,866.5 ps
     - -144.4 ps, 264 endpoints, TNS -7,806.1 ps
   * - after the clock tree and its repair
     - +1.8 ps
     - +2.9 ps
   * - routed, the layout's final report
     - not run
     - +69.8 ps

After the tree the same feed-through is 36 ps worse than placed, since
the slice's clock path is taken late and the port's reference register
early, less the common trunk. So the placed figure predicts the unrepaired
top within about 35 ps, and says nothing of what repair recovers. The
placed figure still does not predict the routed one within 20 ps. CI's
early check of the top runs on the synthesized netlist with ideal clocks
and judges no slack, so it is not affected either way.

A second attempt repaired setup on the placed top in memory, with the
repair that follows the clock tree, and reported the slack after it
(``top_place_repaired.rpt`` of ``make top-reports``, commit ``fe50c02``).
On the netlist with the four-entry completion FIFO (main build, placed
-184.8 ps, TNS -6,418.0 ps) the repair took 13 s and ended at 0.0 ps with
no negative endpoint and a hold slack of +2.3 ps. Repair stops at zero
slack, so this figure says that the placement can close, and it does not
give the routed slack either. The report keeps it beside the placed
figure. The gap to the routed figure is the clock tree's timing and the
repair's own margin, and no third attempt has been made.
