Hand-off views of both levels
=============================

The hand-off in ``build/handoff`` is built by ``make handoff`` from the final
layouts of both levels and the sign-off extraction of each, as the last step
of ``make signoff``. The hand-off recorded here is that of the final run
``final`` (commit ``2d8e9a4``, 2026-12-21, 06:43 to 06:49). ``build/handoff/MANIFEST`` lists each
of its 39 files with its sha256, the commit and the run that made it.

Sources
-------

.. list-table::
   :header-rows: 1

   * - view
     - slice (``filter_slice``)
     - top (``snoop_filter``)
   * - GDS
     - final layout
     - merged GDS of ``make top-final``
   * - LEF abstract
     - the slice's views, the LEF the top was built with
     - written from the routed top in the SS session
   * - Liberty at SS, TT and FF
     - written from the routed slice, one session a corner
     - written from the routed top, one session a corner
   * - final and LVS netlists
     - written from the final database in the ``func`` export session
     - the same
   * - SPEF at SS, TT and FF
     - sign-off extraction of the slice's run
     - sign-off extraction of the top's run
   * - SDC of ``func`` and ``shift``
     - the committed mode constraints, read on the routed database and written
       out resolved, one session a mode
     - the same

Each Liberty view is written from the routed database with the sign-off
SPEF of its corner and the constraints of ``func`` without
``set_driving_cell``. Clocks are propagated with no source latency, so every
arc carries the clock pin's insertion. The top's view reads the slice's
hand-off view of the same corner. The layout tool's timer is set to take
each input of a gate alone, as the sign-off timer does (see below). In the
top's SS session ``core_clk`` reached the slices' clock pins after 226.3 ps
and the top's registers after up to 536.1 ps, and ``reg_clk`` reached its
registers after 88.6 to 105.5 ps. Each Liberty file holds a header comment
and a ``comment`` attribute naming its session and commit, written after
generation because the writer has no option for it.

The slice's Liberty views that the top was built and signed off with are
written earlier in the flow (``make slice-views``) with the layout tool's
own extraction. They are not handed off, because the hand-off's views come
from the sign-off extraction. Timed by the same check against the routed
slice, they read up to 8.8 ps less setup slack at SS (``snp_data[5]``) and
up to 6.8 ps more hold slack (``binv_data[13]``), within 5.2 ps at TT and
3.8 ps at FF. Flat timing over both levels covers the top's use of them.

The final netlists hold the logic alone and equal the layout flow's
``6_final.v``. The LVS netlists add the supply pins and every tap, decap and
filler cell, because the decaps hold devices. The mode constraints are
written resolved, with the mean-arrival reference of the port budgets as a
``-reference_pin``, so they no longer need the sign-off command's SDC
procedures. The Vt report of both final DEFs shows no SLVT cell.

Checks
------

``make handoff`` runs every check after writing the views, writes the
manifest, and fails if any check failed.

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - result in ``final``
   * - each level's Liberty against its routed netlist, SS, TT and FF
     - OpenSTA (``scripts/liberty_check.py``)
     - passes, figures below
   * - LEF pins against the DEF, both levels
     - ``scripts/lef_check.py``
     - passes with 347 pins (384 shapes) in the slice and 1,027 pins (1,129 shapes) at the top, obstructions over M1 to M6 and M1 to M9
   * - LVS netlists against the final netlists, both levels
     - ``scripts/lvs_netlist_check.py`` (``handoff-check-lvs``)
     - passes, figures below
   * - final netlists against the RTL
     - the equivalence checker (``handoff-equiv-slice``, ``handoff-equiv-top``)
     - equivalent at both levels, the slices compared at their pins at the top
       (8 boxes), with ``scan_en`` held at 0

Liberty views
~~~~~~~~~~~~~

The Liberty check reads a level's final netlist with its sign-off SPEF, and
separately the view alone in a module with the level's ports, both under
the ``func`` constraints without ``set_driving_cell``. The clocks start at the
ports in both, which leaves out the mean-arrival reference of the port
budgets, so the slacks below are those of the check's reference and not the
design's. Through every port the worst setup and hold slack and the clock of
the register are compared. The view may read at most 5 ps more or 5 ps less
slack than the routed netlist. The six sessions run side by side in about
7 minutes.

.. list-table::
   :header-rows: 1

   * - level, corner
     - port checks
     - worst setup, routed / view (ps)
     - largest setup difference (ps)
     - worst hold, routed / view (ps)
     - largest hold difference (ps)
   * - slice, SS
     - 684
     - -33.0 / -33.2
     - -0.3 (``snp_data[1]``)
     - -164.6 / -164.5
     - -0.5 (``snp_data[40]``)
   * - slice, TT
     - 684
     - +118.6 / +118.5
     - -0.3 (``binv_data[53]``)
     - -125.3 / -125.2
     - -0.3 (``snp_data[16]``)
   * - slice, FF
     - 684
     - +203.9 / +203.6
     - -0.3 (``cpl_data[15]``)
     - -103.2 / -103.3
     - -0.2 (``snp_data[43]``)
   * - top, SS
     - 1,954
     - -346.1 / -347.3
     - -1.2 (``scan_out[38]``)
     - -401.7 / -401.8
     - -0.8 (``scan_out[13]``)
   * - top, TT
     - 1,954
     - -89.5 / -89.7
     - -0.9 (``scan_out[20]``)
     - -316.3 / -316.4
     - -0.5 (``scan_out[21]``)
   * - top, FF
     - 1,954
     - +47.5 / +47.2
     - -1.0 (``scan_out[20]``)
     - -265.3 / -265.3
     - -0.5 (``scan_out[25]``)

A negative difference means the view reads less slack than the routed
netlist.

Every port is timed against the same clock in the view as in the routed
netlist, ``reg_clk`` for the top's register port and chain 39 and
``core_clk`` for the rest. The top's resets ``core_rst_n`` and ``reg_rst_n``
are bounded by a ``set_max_delay`` that ignores clock latency, which no arc
of a view can express. Their slacks are printed but not compared.

The earlier hand-off of the run ``release`` (commit ``d1f4d20``) failed this
check. Its top view read 20.0 ps less hold slack than the routed top through
``rc1_req_valid`` at SS (13.4 ps at TT), beyond the 10 ps then allowed, and
the slice's views were not checked. The worst routed path from that port
ends at ``g_root[1].u_root_port.ready_q`` behind an AND2, an AND3 and an
OA331x1. In the view writer's session the path gave the OA331x1's B1 to Y
arc 30.8 ps, while the same session's delay report for that arc gave 53.4
ps from the cell's tables (50.8 ps with the 0.95 early derate), as OpenSTA
does. The layout tool's timer times the inputs of a gate that carry one
signal as switching together, which shortens early arcs. The sign-off
timer takes each input alone. With that setting off in the view sessions
(the hook in ``tools/``), the arc reads 50.8 ps and the view agrees with the
routed top within 1.2 ps at every port and corner. The 8.6 ps and 6.2 ps hold
differences of the first hand-off (``fab_in_valid`` behind an AO33x2 and
``rc2_req_valid`` behind an AO32x1) had the same cause. The bound on the
pessimistic side was then brought from 10 ps to 5 ps.

LVS netlists
~~~~~~~~~~~~

The kit has no LVS deck for these netlists beyond the one that the sign-off
command runs on its own netlist, so a structural comparison stands in. The
LVS netlist check reads both netlists of a level and matches their
instances by name. Every instance of the final netlist must be in the LVS
netlist with the same cell and, bit by bit, the same nets on every signal
pin. The LVS netlist may add only the kit's tap, decap and filler cells (the
CORE WELLTAP and CORE SPACER cells of its LEF), and these may have no pin
but ``VDD`` and ``VSS``. Every instance of the LVS netlist, the memories and
the slices included, must have its ``VDD`` pin on the net ``VDD`` and its
``VSS`` pin on ``VSS``, and no signal pin may be on either net. The ports
must be those of the final netlist with the same directions and widths,
plus ``VDD`` and ``VSS`` as inout, and the assignments of both netlists must
be equal. The check exits with 1 on a finding, and with 2 when a file is
missing or can't be parsed or the final netlist holds no instance. A missing
file, a slice LVS netlist cut off after 3 MB and a module without instances
were each seen to end with exit 2.

In ``final`` the check passed at both levels. Signal pins are counted by
name, a bus pin once.

.. list-table::
   :header-rows: 1

   * - level
     - instances compared
     - signal pins equal
     - added taps, decaps, fillers
     - supply pins on their nets
   * - slice
     - 27,326 of 27,326
     - 121,303
     - 1,873, 23,129, 15,293
     - 135,242 (67,621 instances)
   * - top
     - 54,795 of 54,795
     - 182,757
     - 2,362, 76,545, 33,234
     - 333,872 (166,936 instances)

Alone on one core the script took 5.6 s and 360 MB at the slice and 13.2 s
and 706 MB at the top.

How each check was seen to fail
-------------------------------

``make handoff-check-cases`` runs the checks on bad inputs, each of which must
end with a finding (exit 1) rather than an error. It was run at commit
``2d8e9a4`` on the hand-off of ``final`` (2026-12-21, 06:52 to 07:01), and
all 12 cases failed as they should.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - finding
   * - ``lef_pin_layer``
     - top LEF with ``fab_in_valid`` on M5 instead of M7
     - shapes differ
   * - ``lef_pin_moved``
     - top LEF with ``reg_req`` moved to y = 10.008 um
     - shapes differ
   * - ``lef_pin_renamed``
     - top LEF with ``fab_in_valid`` renamed
     - pin in the DEF only, pin in the LEF only
   * - ``lef_obstruction_dropped``
     - top LEF without its M9 obstruction
     - the obstruction on M9 does not cover the outline
   * - ``lvs_pin_swapped``
     - slice LVS netlist with the nets on ``A2`` and ``B`` of its first AO21x1
       exchanged
     - both pins on other nets than in the final netlist
   * - ``lvs_instance_dropped``
     - slice LVS netlist without its first SDFHx1 (``a_info[0]``)
     - instance not in the LVS netlist
   * - ``lvs_decap_signal``
     - slice LVS netlist with ``core_rst_n`` on an added pin ``A`` of its first
       DECAPx4
     - signal pin on a physical-only cell
   * - ``lvs_supply_open``
     - slice LVS netlist with ``VDD`` of its first NAND2x1 left open
     - supply pin left open
   * - ``lvs_supply_wrong_net``
     - slice LVS netlist with ``VSS`` of its first tap cell on ``VDD``
     - supply pin on the wrong net
   * - ``equiv_gate``
     - slice netlist with its first AND2x2 made an OR2x2
     - not equivalent (exit 1)
   * - ``liberty_corner``
     - the top's SS view timed as the FF view
     - setup up to 441.6 ps pessimistic and hold up to 381.6 ps optimistic
       (``scan_out[21]``)
   * - ``liberty_joint_inputs``
     - the top's SS view written with the timer's joint switching of inputs
       left on
     - hold 20.0 ps pessimistic on ``rc1_req_valid``, and 7.9 to 9.4 ps on
       ``fab_in_valid``, ``rc0_req_valid`` and ``rc3_req_valid``

A first Liberty case, an FF view written from constraints that keep
``set_driving_cell``, was dropped. The writer produced a file identical to the
good view, so the clock port's driving cell does not reach this writer's arcs,
and the check rightly passed it. ``lef_pin_moved`` first moved ``reg_req`` by
0.144 um from where an earlier top had it, and changed nothing on the final
top, so it now moves the pin to a fixed place.

What was not checked
--------------------

- The LVS netlists were not run through a layout-versus-schematic tool
  against the GDS. The sign-off command's LVS compares the layout with its
  own netlist, not with these.
- The LVS netlist check matches nets by name, so a net renamed in one
  netlist reads as a different net. It takes the supply pins and the
  physical-only cells from the kit's cell names rather than from the LEF,
  and it does not compare wire declarations. The top's connections to the
  slices are not compared with the ports of the slice's LVS netlist.
- The resolved mode constraints were not timed again after writing.
- The views were checked only in ``func``. No view of ``shift`` is handed
  off.
- In both timers, 62 drivers of the top have no parasitics in the SPEF: 42
  input ports (bits of ``reg_wdata``, ``fab_in_data`` and ``rc*_req_data``,
  some of them unconnected) and 20 tie cells. They were not looked into
  further.
- Neither abstract carries antenna values, because the kit's cell LEFs have
  none to sum.
