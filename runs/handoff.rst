Hand-off views of both levels
=============================

The hand-off in ``build/handoff`` is built by ``make handoff`` from the final
layouts of both levels and the sign-off extraction of each. The run recorded
here was made at commit ``868d28f`` on 2026-12-20 (22:55 to 23:01), with
``build/signoff/filter_slice`` pointing at the slice's passing run
``filter_slice/signoff_r7`` and ``build/signoff/snoop_filter`` at the top's
run ``signoff/snoop_filter``. ``build/handoff/MANIFEST`` lists each of the 34
files with its sha256, the commit of the hand-off and the run that made it.

Sources
-------

.. list-table::
   :header-rows: 1

   * - view
     - slice (``filter_slice``)
     - top (``snoop_filter``)
   * - GDS
     - final layout, the one signed off in ``filter_slice/signoff_r7``
     - merged GDS of ``make top-final``
   * - LEF abstract
     - the slice's views, the LEF the top was built with
     - written from the routed top in the SS session
   * - Liberty at SS, TT and FF
     - the slice's views, the ones the top was built and signed off with
     - written from the routed top, one session a corner
   * - final and LVS netlists
     - written from the final database in the ``func`` export session
     - the same
   * - SPEF at SS, TT and FF
     - sign-off extraction of ``filter_slice/signoff_r7``
     - sign-off extraction of ``signoff/snoop_filter``
   * - SDC of ``func`` and ``shift``
     - the committed mode constraints, read on the routed database and written
       out resolved, one session a mode
     - the same

The top's database is not kept by the sign-off run, so the top layout was run
again with ``make top-final THREADS=4`` at commit ``5ce3d7d``. Its DEF is
identical to the one that ``signoff/snoop_filter`` read (sha256
``513c58e0``), so the sign-off extraction belongs to it. Its GDS differs from
the signed-off GDS only in the date fields. A record-by-record comparison of
the two streams found 205 differing records out of 14,492,456, all of them
BGNLIB and BGNSTR. The slice's DEF (``0dfea9aa``), LEF and Liberty files are
the ones that ``filter_slice/signoff_r7`` and ``signoff/snoop_filter`` read.

The top's Liberty is written from the routed database with the sign-off SPEF
of its corner, the slice's view of the same corner, and the constraints of
``func`` without ``set_driving_cell``. Clocks are propagated with no source
latency, so every arc carries the clock pin's insertion. In the SS session
``core_clk`` reached the slices' clock pins after 225.7 ps and the top's
registers after up to 530.4 ps, and ``reg_clk`` reached its registers after
90.1 to 107.6 ps. Each Liberty file holds a header comment and a ``comment``
attribute naming its session and commit, written after generation because
the writer has no option for it. The slice's Liberty files get the same note,
naming the slice's views sessions.

The final netlists hold the logic alone and equal the layout flow's
``6_final.v``. The LVS netlists add the supply pins and every tap, decap and
filler cell (40,562 at the slice, 112,677 at the top), because the decaps hold
devices. The mode constraints are written resolved, with the mean-arrival
reference of the port budgets as a ``-reference_pin``, so they no longer
need the sign-off command's SDC procedures. The Vt report of both final DEFs
shows no SLVT cell (LVT 5.7% of the slice's 67,482 instances and 17.7% of the
top's 165,131).

Checks
------

``make handoff`` runs the checks after writing the views and stops at the
first one that fails, before the manifest is written. In commit ``868d28f``
the LEF step's exit status was lost through a pipe. That was mended in the
next commit. The whole hand-off was made again at commit ``8f18967`` (23:09 to
23:14) with every check passing and the same figures, and ``build/handoff``
holds that hand-off.

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - result
   * - top's Liberty against the routed top, SS, TT and FF
     - OpenSTA (``scripts/liberty_check.py``)
     - passes, figures below
   * - LEF pins against the DEF, both levels
     - ``scripts/lef_check.py``
     - passes with 347 pins (384 shapes) in the slice and 1,027 pins (1,129
       shapes) at the top, obstructions over M1 to M6 and M1 to M9
   * - final netlists against the RTL
     - the equivalence checker (``handoff-equiv-slice``, ``handoff-equiv-top``)
     - equivalent at both levels, the slices compared at their pins at the top
       (8 boxes), with ``scan_en`` held at 0
   * - LVS netlists against the final netlists, both levels
     - ``scripts/lvs_netlist_check.py`` (``handoff-check-lvs``)
     - passes on the hand-off of the final run ``release``, figures below

The Liberty check reads the routed top's final netlist with its sign-off SPEF,
and separately the view alone in a module with the top's ports, both under
the ``func`` constraints without ``set_driving_cell``. The clocks start at the
ports in both, which leaves out the mean-arrival reference of the port budgets,
so the slacks below are those of the check's reference and not the design's.
Through every port the worst setup and hold slack and the clock of the
register are compared. The view may read at most 5 ps more slack than the
routed top and at most 10 ps less. The three corners run side by side in
about 5 minutes.

.. list-table::
   :header-rows: 1

   * - corner
     - port checks
     - worst setup, routed / view (ps)
     - largest setup difference (ps)
     - worst hold, routed / view (ps)
     - largest hold difference (ps)
   * - SS
     - 1,954
     - -345.3 / -346.1
     - -1.3 (``scan_out[24]``)
     - -409.8 / -409.9
     - -8.6 (``fab_in_valid``)
   * - TT
     - 1,954
     - -83.8 / -84.4
     - -0.9 (``scan_out[31]``)
     - -315.6 / -315.6
     - -4.9 (``rc2_req_valid``)
   * - FF
     - 1,954
     - +55.8 / +55.5
     - -1.1 (``scan_out[18]``)
     - -262.1 / -262.1
     - -3.5 (``rc2_req_valid``)

Every port is timed against the same clock in the view as in the routed top,
``reg_clk`` for the register port and chain 39 and ``core_clk`` for the rest.
All setup differences are within 1.3 ps. Two hold checks at SS differ by more
than 5 ps, both pessimistic in the view: ``fab_in_valid`` by 8.6 ps and
``rc2_req_valid`` by 6.2 ps. On the first, the layout tool's timer gives the
AO33x2 gate before ``u_fabric_in.fab_in_ready`` 46.6 ps where OpenSTA gives
54.9 ps, with the same slews and clock latency. On the second, the two timers
find different worst endpoints behind an AO32x1. The view follows the tool
that wrote it. The resets ``core_rst_n`` and ``reg_rst_n`` are bounded by a
``set_max_delay`` that ignores clock latency, which no arc of a view can
express. Their slacks are printed but not compared (at SS 1,077.4 against
1,490.7 ps and 963.2 against 1,054.2 ps).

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

The check was added after the hand-off described above and has run only on
the hand-off of the final run ``release`` (made at commit ``d1f4d20``).
``make handoff-check-lvs`` with ``HANDOFF`` pointed at that hand-off, at
commit ``0013ee7`` on 2026-12-21 (03:59:40 to 04:00:00), passed at both
levels. Signal pins are counted by name, a bus pin once.

.. list-table::
   :header-rows: 1

   * - level
     - instances compared
     - signal pins equal
     - added taps, decaps, fillers
     - supply pins on their nets
     - time (s)
   * - slice
     - 27,326 of 27,326
     - 121,303
     - 1,873, 23,129, 15,293
     - 135,242 (67,621 instances)
     - 5.6
   * - top
     - 54,795 of 54,795
     - 182,757
     - 2,362, 76,545, 33,234
     - 333,872 (166,936 instances)
     - 13.2

The times are those of the script alone on each level, run again at the
same commit (04:00:25 to 04:00:44) on one core, in 360 MB at the slice and
706 MB at the top.

How each check was seen to fail
-------------------------------

``make handoff-check-cases`` runs the checks on bad inputs, each of which must
end with a finding (exit 1) rather than an error. It was run after the
hand-off above (23:02 to 23:09), and every case failed as it should.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - finding
   * - ``lef_pin_layer``
     - top LEF with ``fab_in_valid`` on M5 instead of M7
     - shapes differ
   * - ``lef_pin_moved``
     - top LEF with ``reg_req`` moved up 0.144 um
     - shapes differ
   * - ``lef_pin_renamed``
     - top LEF with ``fab_in_valid`` renamed
     - pin in the DEF only, pin in the LEF only
   * - ``lef_obstruction_dropped``
     - top LEF without its M9 obstruction
     - the obstruction on M9 does not cover the outline
   * - ``equiv_gate``
     - slice netlist with its first AND2x2 made an OR2x2
     - not equivalent (exit 1)
   * - ``liberty_corner``
     - the top's SS view timed as the FF view
     - setup up to 424.8 ps pessimistic and hold up to 374.9 ps optimistic
       (``scan_out[28]``)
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

The LVS cases were added later. ``make handoff-check-cases`` was run with
them on the hand-off of ``release`` on 2026-12-21 (03:52 to 03:58), with the
files of commit ``0013ee7`` before they were committed. The five LVS cases
took 22 s and each failed as it should. So did the LEF, equivalence and
Liberty cases, except ``lef_pin_moved``. Its script moves ``reg_req`` from a
position that the pin had in the earlier hand-off, and the final top has the
pin at 150.336 um, so the case changed nothing and the target failed. In that
run ``liberty_corner`` read setup up to 443.4 ps pessimistic and hold up to
383.1 ps optimistic (``scan_out[21]``).

A first Liberty case, an FF view written from constraints that keep
``set_driving_cell``, was dropped. The writer produced a file identical to the
good view, so the clock port's driving cell does not reach this writer's arcs,
and the check rightly passed it.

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
- The LVS netlist check has not run on the hand-off described here, only on
  that of ``release``.
- ``lef_pin_moved`` changes nothing on the hand-off of ``release`` and is a
  listed miss until its script follows the pin.
- The resolved mode constraints were not timed again after writing.
- The slice's Liberty is the one the top was built with and was not checked
  again here. A trial of the same check on the slice at SS, against its routed
  netlist and the extraction of ``filter_slice/signoff_r7``, showed differences
  of up to 10.1 ps on output setup and 8.2 ps on output hold, the view
  optimistic on hold. That view was written with the layout tool's own
  extraction, not the sign-off one.
- In both timers, 62 drivers of the top have no parasitics in the SPEF: 42
  input ports (bits of ``reg_wdata``, ``fab_in_data`` and ``rc*_req_data``,
  some of them unconnected) and 20 tie cells. They were not looked into
  further.
- The top's abstract has no antenna values.
