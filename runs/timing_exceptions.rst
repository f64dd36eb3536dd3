Timing exceptions of each sign-off mode
=======================================

The figures below are from ``make exceptions`` and ``make
exceptions-cases`` (run ``exceptions``, output in ``build/exceptions``),
which read each level's routed netlist and SS parasitics from its sign-off run (``filter_slice/signoff_r7`` and
``signoff/snoop_filter``) into OpenSTA 3.1.0 with the SS Liberty of the
kit, the macros and, at the top, the slice's view of the mode. Each
exception is measured alone on the design with the mode's case analysis
applied. The checks column counts endpoints whose check the exception
changes: for a delay bound the endpoints it times, for a false path the
checks it removes, and for case analysis the endpoints that lose every
check. The reach column counts the endpoints that its paths touch at all,
checked or not. Every reached endpoint is compared against the scope
written for the exception in ``scripts/exception_scope.tcl``. All four
level and mode runs pass.

No exception of any mode is a multicycle path or a false path inside one
clock. The reset and crossing exceptions reach only the synchronizers and
the bridge's held-word registers, so the SDCs were left unchanged. The
earlier record in ``top_routed.rst`` gave 11,338 excepted endpoints of
22,008 for an older netlist, whose reset still reached 2,424 registers
through clear pins. On the current layout the top has 371 endpoints under
a path exception in functional mode and 2,710 in shift mode. The sign-off
run's exceptions item recorded 6,476, counted by its own rules.

Slice
-----

The slice's SDCs hold only case analysis.

.. list-table:: ``filter_slice``, functional mode (11,874 timed endpoints)
   :header-rows: 1

   * - exception
     - checks
     - reach
     - reason
     - proof
   * - ``set_case_analysis 0 scan_en``
     - 5,706
     - 5,706
     - functional operation holds the shift enable low, so only the scan
       flops' SE pins lose their checks
     - equivalence and the rtl item with ``scan_en`` at 0
   * - ``set_case_analysis 0 test_mode``
     - 0
     - 0
     - ``test_mode`` is unread in the slice
     - none needed

.. list-table:: ``filter_slice``, shift mode (11,941 timed endpoints)
   :header-rows: 1

   * - exception
     - checks
     - reach
     - reason
     - proof
   * - ``set_case_analysis 1 scan_en``
     - 5,639
     - 5,639
     - shift holds the enable high, so only the scan flops' SE pins lose
       their checks, and the 67 clock gates stay open
     - scan-shift check of the placed slice
   * - ``set_case_analysis 1 test_mode``
     - 0
     - 0
     - ``test_mode`` is unread in the slice
     - none needed

Top
---

.. list-table:: ``snoop_filter``, functional mode (19,950 timed endpoints)
   :header-rows: 1

   * - exception
     - checks
     - reach
     - reason
     - proof
   * - ``set_case_analysis 0 scan_en``
     - 9,189
     - 9,189
     - only the SE pins of the scan flops and clock gates lose their checks
     - equivalence with ``scan_en`` at 0
   * - ``set_case_analysis 0 test_mode``
     - 0
     - 0
     - blocks both reset bypasses
     - the reset rows below reach only the synchronizers
   * - ``set_max_delay 1176 -from core_rst_n``
     - 8
     - 8
     - asynchronous reset, sampled only by the first stage of its
       synchronizer and clearing the bridge's three core-side synchronizers
     - crossings item, reset scheme
   * - ``set_false_path -hold -from core_rst_n``
     - 0
     - 8
     - the port has no clock, so no hold check exists to remove
     - as above
   * - ``set_max_delay 1176 -from reg_rst_n``
     - 136
     - 136
     - asynchronous reset, sampled by its synchronizer's first stage and
       clearing the 67 register-side synchronizers
     - crossings item, reset scheme
   * - ``set_false_path -hold -from reg_rst_n``
     - 0
     - 136
     - as for ``core_rst_n``
     - as above
   * - ``set_max_delay 1176 -from reg_clk -to core_clk``
     - 128
     - 128
     - three synchronizer first stages and 125 core registers that sample
       the held request words after the synchronized toggle
     - crossings item, synchroniser and qualified schemes
   * - ``set_max_delay 1176 -from core_clk -to reg_clk``
     - 99
     - 99
     - three synchronizer first stages, 64 Gray-count synchronizers and the
       32 read-data registers, which sample after the synchronized toggle
     - as above
   * - ``set_false_path -hold -from reg_clk -to core_clk``
     - 128
     - 128
     - asynchronous clocks
     - as above
   * - ``set_false_path -hold -from core_clk -to reg_clk``
     - 99
     - 99
     - asynchronous clocks
     - as above

.. list-table:: ``snoop_filter``, shift mode (20,048 timed endpoints)
   :header-rows: 1

   * - exception
     - checks
     - reach
     - reason
     - proof
   * - ``set_case_analysis 1 scan_en``
     - 9,083
     - 9,083
     - shift holds the enable high, so only the scan flops' SE pins lose
       their checks, and the 106 clock gates stay open
     - scan-shift check of the top
   * - ``set_case_analysis 1 test_mode``
     - 8
     - 8
     - the bypass hands the reset pin to the eight slice reset pins, which
       the reset bound then times
     - reset rows below
   * - ``set_max_delay 1176 -from core_rst_n``
     - 2,434
     - 2,434
     - test mode passes the reset around its synchronizer to every core
       register for scan capture, bounded to one core period
     - no SI, SE or scan-out endpoint is reached
   * - ``set_false_path -hold -from core_rst_n``
     - 0
     - 2,434
     - the port has no clock
     - as above
   * - ``set_max_delay 1176 -from reg_rst_n``
     - 206
     - 206
     - as for ``core_rst_n``, on the register side
     - as above
   * - ``set_false_path -hold -from reg_rst_n``
     - 0
     - 206
     - the port has no clock
     - as above
   * - the four crossing exceptions
     - 128, 99, 128, 99
     - as in functional mode
     - the same bridge endpoints as in functional mode
     - as in functional mode

The report shows that the 2,434 shift-mode endpoints of ``core_rst_n``
are capture paths behind the test bypass and that no chain pin is among
them. Their bound of 1,176 ps is tighter than the 6 ns that the port
budget would give.

Clock gates in shift mode
-------------------------

With ``scan_en`` held at 1, OpenSTA 3.1.0 reports the CLK to GCLK arcs of
the kit's ICG cell as disabled by constant, so no clock edge reaches the
flops behind a clock gate. OpenROAD 26Q2 did the same on the same files.
In the first run of the report this left 4,531 SI pins in the slice and
5,717 at the top without any check, together with their D pins and two
and three scan outputs, and both shift modes failed. The sign-off run's
shift reports list slack on all 5,639 SI pins of the slice, and in the
chip the gate is open during shift, so the gated clock is the clock.

The report now places a constant of 1 that reaches a clock gate's ENA or
SE pin on every other load of its buffer and inverter tree, and leaves the
gate's enable free. The gate is then timed as an ordinary clock gate, which
passes the clock. The SDCs are unchanged. The report prints what it did:

.. code-block:: text

   filter_slice: set_case_analysis 1 [scan_en]: held on 5639 loads, 67 clock gate enables left free
   snoop_filter: set_case_analysis 1 [scan_en]: held on 9091 loads, 106 clock gate enables left free

At the top the 9,091 loads are the 9,083 scan flop SE pins and the eight
slices' ``scan_en`` pins. A constant of 0, as in functional mode, and a
tree that reaches no clock gate are applied as written, so the functional
figures did not change. With the gates open, the scope of ``scan_en`` in
shift was narrowed from every pin but the chain pins to the SE pins alone,
because those are the only checks it now removes.

.. list-table:: Shift mode before the change (run ``exceptions`` at 22:39) and after it (at 22:47)
   :header-rows: 1

   * - level
     - timed endpoints
     - lost to ``scan_en``
     - flagged
     - result
   * - slice, before
     - 3,143
     - 14,437
     - 4,533
     - FAIL
   * - slice, after
     - 11,941
     - 5,639
     - 0
     - PASS
   * - top, before
     - 8,892
     - 20,239
     - 5,720
     - FAIL
   * - top, after
     - 20,048
     - 9,083
     - 0
     - PASS

Failing cases
-------------

``make exceptions-cases`` runs three widened SDCs of the top from
``tests/cases/exceptions``, the ones named ``shift_`` in shift mode and the
others in functional mode. All three made the report fail as required:

.. code-block:: text

   reset_bypass_open.sdc: FAIL snoop_filter.sdc:99 set_max_delay 1176 -ignore_clock_latency
       -from [core_rst_n] reaches 2427 endpoints outside its scope
   one_clock_multicycle.sdc: FAIL one_clock_multicycle.sdc:4 set_multicycle_path 2 -setup
       -from [8: u_reg_core.way_disable[0] ...] reaches 88 endpoints outside its scope
   shift_scan_in_hold.sdc: FAIL shift_scan_in_hold.sdc:3 set_false_path -hold
       -to [9083: g_cpl[0].u_cpl_port.cpl_data[0]/SI ...] reaches 9083 endpoints outside its scope

The first case frees ``test_mode``, so the reset bound reaches every
register behind the synchronizer, as the consensus term once did. The
second is a multicycle path on the core clock without a proof. The third
waives the hold check of every SI pin in shift mode. It removes 9,083 hold
checks, and that count includes the SI pins behind the clock gates, which
had no check to remove before the change. This case was not run on the
earlier report.

Open points
-----------

The clock gates are found by cell and pin name (``ICGx*`` with ENA or SE),
and only through buffers and inverters. A gate enable reached through other
logic, or a gate of another cell, would still lose its clock in shift and
fail the report. With the enable free, the clock-gating checks on the
gates' ENA and SE pins are timed in shift as well, which is pessimistic.
The scan flops' D pins also keep their checks in shift, because the timer
does not apply the cell's SE condition to them. A shift SDC that leaves
``scan_en`` free would not fail this report, since it only adds checks.

The startpoint scope is checked on the worst path to each endpoint only.
The counts are taken at SS. The FF and TT corners and the sign-off
command's own exception items were not run again, because the SDCs did
not change.
