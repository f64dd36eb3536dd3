Routed slice and its sign-off runs
==================================

The slice at 41 pending entries was taken through clock tree, routing, fill
and GDS on the 132.4 by 105.6 um die (commit ``d30ba87``). Four layouts
and three full sign-off runs followed. Every setup slack below passes
through an SRAM macro (the worst path runs from a macro address register
through ``u_array.u_s4``), so each rests on the macros' typical-only view
and is an estimate.

Layouts
-------

Figures from the stage report after the final stage and the global
router's congestion summary of each layout log:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup WNS, SS
     - hold WNS, FF
     - overflow
     - DRC
     - utilization
   * - ``layout`` (17:36)
     - first routed slice, 22,468 synthesized cells
     - +35.2 ps
     - +7.1 ps
     - 1
     - 0
     - 51.7%
   * - ``layout2`` (17:57)
     - RTL of ``df6d79b`` and ``81baa7e``
     - +56.7 ps
     - +8.3 ps
     - 23
     - 0
     - 52.9%
   * - ``layout3`` (18:16)
     - density 0.55, 15% reserve on M4 to M6, M5 columns
     - +77.9 ps
     - +9.2 ps
     - 0
     - 0
     - 52.8%
   * - ``layout4`` (18:35)
     - scan enable tree keeps its polarity
     - +80.3 ps
     - +9.1 ps
     - 1
     - 0
     - 52.8%
   * - ``layout5`` (18:44)
     - 20% global-route reserve on M2 and M3
     - +26.4 ps at global route
     - +10.2 ps at global route
     - 0
     - 0
     - 52.8%

The 23 overflowed edges of ``layout2`` lay in the middle of the slice and
at the SRAM pin faces. A placement density of 0.55 and a 15% global-route
reserve on M4 to M6 cleared them (commit ``778ad86``). In ``layout4`` the
register clock insertion is 207.3 to 240.2 ps and the SRAM clock pins
231.6 to 249.9 ps at SS, inside the slice's 250 ps budget. TNS is 0 in
every layout. ``layout5`` reused the placement of ``layout4`` and cleared
its last overflowed edge (commit ``b4809e5``). Its log holds no report of
the final stage, so its slack is given at global route only.

First sign-off run
------------------

``filter_slice/signoff_r1`` ran on ``layout`` and failed. Its figures are
+55.6 ps setup at SS, +6.8 ps hold at FF, 0 DRC markers, 0 router
violations, 53.3% utilization and 29.1 mW at TT on the workload run (of
which 25.3 mW in the macros, from their assumed power, so an estimate).
The failing items::

   fail run/test=collide: BENCH FAIL, after: ERROR cycle 2888: rc0 sent 14 completions
        while it held 15 credits
   fail synth/test=workload: ... ERROR cycle 5: reg_ack raised while the core is in
        reset or initializing          (all 22 gate-level runs)
   fail registers: 1 of 5541 registers' next states differ from the synthesised
        netlist: u_compare.u_result.q[125]
   fail registers: 3660 of 5523 registers' next states differ from the RTL
   fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   fail drop/VDD: 1.0014 % (at most 1), 7.01 mV at u_array.u_lru.u_ram
   fail drop/VSS: 1.0447 % (at most 1), 7.31 mV at u_array.u_lru.u_ram
   error run: with no mutant on, run test=collide of sf_tb does not pass on the RTL as
        Yosys reads it: ... victim back-invalidate for line 0x9604b, expected line 0x9704b

.. list-table::
   :header-rows: 1

   * - item
     - diagnosis
     - fix, and the run that shows it
   * - bench, collide (and coverage)
     - a completion credit returned on the first edge after reset was lost
     - interface and bench state the first counted edge (``c3f2a91``, ``f25e6fe``), bench passes in ``so_func``
   * - RTL comparison, 3,660 registers
     - the layout predates the RTL of ``df6d79b`` and ``81baa7e``
     - later layouts are made from the present RTL (23,792 cells)
   * - structure, ``scan_out[0]``
     - a tie net carried a scan output's name
     - net renamed when the chain takes the port (``ab68632``), passes in ``signoff_r2``
   * - IR drop, 1.04% at the LRU macro
     - too few M5 supply columns over the macro
     - M5 columns every 2.7 um (``ab68632``), 0.75% in ``filter_slice/signoff_ir``
   * - equivalence, ``u_result.q[125]``
     - not diagnosed
     - passes in ``signoff_r3`` on ``layout4``
   * - gate-level simulation, ``reg_ack`` at cycle 5
     - not diagnosed
     - open, fails at the top as well
   * - mutants, collide under Yosys
     - not diagnosed
     - open, fails at the top and in ``so_func`` as well
   * - record
     - ``runs/signoff.csv`` has no row
     - written only by a passing run

Second and third sign-off runs
------------------------------

``filter_slice/signoff_r2`` ran on ``layout3``. The equivalence check of
the final netlist against the synthesized one failed::

   fail registers: 64 of 5695 registers' next states differ from the synthesised
        netlist: a_info[0], a_info[10], a_info[1], a_info[2], a_info[3] and 59 more

An inverter left from a placement pair in the scan enable tree had put 64
flops in shift during functional operation. The stitch now walks inverters
as well as buffers and refuses an inverted enable pin, and the floorplan
check fails one (commit ``79e7297``). The run was stopped before its
bench, mutants, gate-level, RTL comparison and DRC items had reported.

``filter_slice/signoff_r3`` ran on ``layout4``. Equivalence passed, with
the other items that reported (lock, placement, grid, size, structure,
design, LVS, electrical, parasitics, slack, corners, crossings and
macros). Setup slack is +88.2 ps at SS, +229.4 ps at TT and +279.4 ps at
FF, and hold +32.1 ps at SS and +8.1 ps at FF. The run was stopped after
the macros item, and the bench, coverage, mutants, gate-level simulation,
RTL comparison, routing, power, IR drop, DRC, clocks and SDC items were
not run. The folders of ``signoff_r2`` and ``signoff_r3`` have since been removed,
and their figures here come from their logs and from the timing reports of
``signoff_r3`` read before the removal. Fourth sign-off run
-------------------

``filter_slice/signoff_r4`` ran on ``layout5`` and failed on function
alone. Every physical and timing item passed: setup slack +62.4 ps at SS,
+230.9 ps at TT and +281.0 ps at FF, hold +14.9 ps at SS and +6.6 ps at FF,
0 DRC markers, 0 router violations, IR drop 0.75%, 54.4% utilization by the
sign-off's count, 29.5 mW at TT (25.4 mW in the macros, an estimate),
equivalence and the RTL comparison (one of 17,616 compare points,
``u_compare.r_free_victim``, rests on 20,000 random cycles instead of a
proof). The failing items::

   fail run/test=parity: BENCH FAIL, after: ERROR cycle 18160: rc1 tag 18 line 0xd66
        result 1, expected 2
   error run: run test=parity of sf_tb does not pass ...            (coverage)
   error run: with no mutant on, run test=parity of sf_tb does not pass on the RTL as
        Yosys reads it ...                                            (mutants)
   fail synth/test=workload: ... ERROR cycle 5: reg_ack raised while the core is in
        reset or initializing          (0 of 22 gate-level runs pass)

The parity run fails because the RTL does not yet end a tainted miss with
result 2 (see ``protocol_models.rst``), and coverage and mutants stop on
the same run, so whether the collide run still fails under Yosys is not
known from this run. The gate-level failure is unchanged since
``signoff_r1`` and not diagnosed.

Not yet checked
---------------

No slice sign-off run has passed. The layout of ``layout5`` passes every
physical and timing item of ``signoff_r4``, and the slice waits on the RTL
for the tainted-miss rule and on the gate-level failure. Gate-level simulation and the mutants item have
failed on every run that reached them. Equivalence compares the netlists
with ``scan_en`` at 0 only, and LVS traces metal to the cells' pins with
the SRAMs as black boxes, because the kit has no LVS deck.
