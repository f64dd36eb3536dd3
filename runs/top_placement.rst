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
repair's own margin.

Third attempt
-------------

The routed top of run ``release`` reads +61.3 ps at SS when the layout
tool times it with the sign-off extraction, and +35.0 ps when it times the
same netlist with the placement estimate. About 26 ps of the routed slack
therefore comes from the wire model alone. The third attempt measured where
the estimate and the extraction differ on that top, and re-timed the
repaired placement with the measured values.

``flow/snoop_filter/wire_calibration.tcl`` (run ``placed/wire_calibration``,
on the release build's ``6_final`` layout and DEF and the sign-off run's
``SS.spef``) takes the data nets on the paths of the 300 worst endpoints,
1,140 nets. For each it reads the wire capacitance and resistance from the
extraction and from the estimate, and the routed length by layer from the
DEF. It runs through the flow's ``run`` target as the top-reports rule
does, with ``RUN_SCRIPT`` naming it and ``CALIBRATION_ODB``,
``CALIBRATION_SDC``, ``CALIBRATION_DEF``, ``CALIBRATION_SPEF``,
``CALIBRATION_PATHS`` (300) and ``CALIBRATION_REPORT`` set, and took 13 s.
``make top-wire-calibration`` runs it so on the routed top and its sign-off
extraction. On the layout and extraction of the final run ``final`` (the
same layout) it wrote the same two values into
``top_wire_calibration.rpt``.
Summed over these nets the estimate is close, with 2.9% less
capacitance and 3.4% more resistance than the extraction. By length it is
not:

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - on M6 and M7
     - estimate, kohm/um
     - extraction, kohm/um
     - estimate, fF/um
     - extraction, fF/um
   * - under 10 um
     - 882
     - 0%
     - 0.0509
     - 0.1318
     - 0.1733
     - 0.2737
   * - 10 to 40 um
     - 163
     - 7 to 49%
     - 0.037 to 0.039
     - 0.038 to 0.050
     - 0.1733
     - 0.180 to 0.186
   * - 40 to 70 um
     - 80
     - 66 to 76%
     - 0.033 to 0.034
     - 0.021 to 0.024
     - 0.1733
     - 0.188 to 0.193
   * - 70 um and more
     - 15
     - 98 to 100%
     - 0.033
     - 0.014 to 0.016
     - 0.1733
     - 0.150 to 0.189

The router lays a net of 40 um or more mostly on M6 and M7, whose
resistance per um is a quarter of M2's, while the short nets' vias make
them more resistive than the estimate. One value for all signal nets cannot
follow both. The calibration takes the nets that run more than half their
length on M6 and M7, since these carry the wire delay of the worst routed
paths. Against the estimate on those nets the extraction has 0.643 times
the resistance and 1.077 times the capacitance, which gives
``set_wire_rc -signal -resistance 2.0781e-02 -capacitance 1.8667e-01``
(kohm/um and fF/um, against 3.2315e-02 and 1.7332e-01 in the kit). These
values were checked on the routed top before the placement was timed with
them:

.. list-table::
   :header-rows: 1

   * - data nets
     - clock nets
     - routed top, SS
   * - extraction
     - extraction
     - +61.3 ps
   * - extraction
     - estimate
     - +56.6 ps
   * - estimate
     - extraction
     - +45.5 ps
   * - estimate
     - estimate
     - +35.0 ps
   * - estimate, scaled by all path nets
     - estimate
     - +33.0 ps
   * - estimate, upper-layer values
     - estimate
     - +47.3 ps
   * - estimate, upper-layer values
     - extraction
     - +52.6 ps

Scaling by all path nets, as first planned, moves the estimate away from
the extraction, and the upper-layer values close 12 of the 22 ps that the
data nets account for. They were written into ``place_report.tcl``, which
after the in-memory repair with the kit's values sets them and reports the
slack again in ``top_place_predicted.rpt``. The repaired report now also
gives the worst slack, because the 0.0 ps of the second attempt was the WNS,
which stops at zero. Run ``placed/top-reports`` (``make top-reports`` on a
copy of the release build's placement)::

   top_place_timing.rpt     worst slack max -159.1
   top_place_repaired.rpt   wns max 0.0
                            worst slack max 44.9
                            worst slack min 3.1
   top_place_predicted.rpt  worst slack max 32.7

.. list-table::
   :header-rows: 1

   * - stage, layout of run ``release``
     - worst setup slack, SS
   * - placed, ideal clocks
     - -159.1 ps
   * - placed and repaired in memory
     - +44.9 ps
   * - the same with the routed wires' values (predicted)
     - +32.7 ps
   * - after the clock tree and its repair
     - +22.4 ps
   * - after global routing and its repair
     - +41.5 ps
   * - routed, the layout's final report
     - +61.5 ps
   * - routed, sign-off
     - +55.9 ps

The predicted +32.7 ps is 23.2 ps under the sign-off figure and 28.8 ps
under the layout's final report, so the attempt does not meet the 20 ps
aim. Its worst path ends at ``u_order.stream_busy[14]`` and runs twenty
cells deep through a carry chain on short nets. The lower resistance gives
it little and the higher capacitance costs it about 12 ps. The sign-off
run times that endpoint at +164.2 ps, after the tree and the two later
repairs. The routed top's worst paths are instead the input ports of root
port 1 (``rc1_req_data[6]``), whose budget follows the tree and which
carry hold buffers added after it. Neither exists at placement. From the
repaired placement to the tree the slack falls by 22.5 ps, the
global-route repair and the routed netlist add 12.6 ps on the same
estimate (+35.0 ps on the final netlist), the extraction adds 26.3 ps, and
the sign-off timer reads 5.4 ps less than the layout tool on the same
extraction. The repaired figure with the kit's values lands 11.0 ps under
the sign-off figure only because these terms cancel, so it is not taken as
a prediction from one layout.

A placed figure within 20 ps would need the wires and the clock of the
routed top. The wires would have to follow the layer assignment, for
example by timing the repaired placement on the global routes that the
report already builds, with per-layer values checked against the extraction
first (over every routed net the kit's layer values give 0.0246 kohm/um and
the extraction 0.0358 with its vias). The clock would need a tree built in
memory with the port budgets read again, as the clock tree stage does. That
is the clock tree stage run early, so its own figure (+22.4 ps here) with a
routing allowance measured over several layouts is the better predictor.
The calibration comes from the same layout whose figure it predicts and has
not been tried on another, and the 5.4 ps between the two timers was not
looked into.

The top-reports rule now fails and removes its target when the session
ends without the predicted report. This was seen once with an ``exit`` put
at the head of ``place_report.tcl``. ``wire_calibration.tcl`` stops with an
error when a source gives it nothing, as it did when given the placed DEF,
which holds no routes.
