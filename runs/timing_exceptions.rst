Timing exceptions of each sign-off mode
=======================================

The figures below are from ``make exceptions`` (run ``exceptions``, output
in ``build/exceptions``), which reads each level's routed netlist and SS
parasitics from its sign-off run (``filter_slice/signoff_r7`` and
``signoff/snoop_filter``) into OpenSTA 3.1.0 with the SS Liberty of the
kit, the macros and, at the top, the slice's view of the mode. Each
exception is measured alone on the design with the mode's case analysis
applied. The checks column counts endpoints whose check the exception
changes: for a delay bound the endpoints it times, for a false path the
checks it removes, and for case analysis the endpoints that lose every
check. The reach column counts the endpoints that its paths touch at all,
checked or not. Every reached endpoint is compared against the scope
written for the exception in ``scripts/exception_scope.tcl``.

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

.. list-table:: ``filter_slice``, shift mode (3,143 timed endpoints)
   :header-rows: 1

   * - exception
     - checks
     - reach
     - reason
     - proof
   * - ``set_case_analysis 1 scan_en``
     - 14,437
     - 14,437
     - shift holds the enable high, so the functional D pins lose their
       checks and the chains are timed
     - flagged, see below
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

.. list-table:: ``snoop_filter``, shift mode (8,892 timed endpoints)
   :header-rows: 1

   * - exception
     - checks
     - reach
     - reason
     - proof
   * - ``set_case_analysis 1 scan_en``
     - 20,239
     - 20,239
     - shift holds the enable high, so the functional D pins lose their
       checks and the chains are timed
     - flagged, see below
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

Failing cases
-------------

``make exceptions-cases`` runs two widened SDCs of the top's functional
mode from ``tests/cases/exceptions``, and both made the report fail as
required:

.. code-block:: text

   reset_bypass_open.sdc: FAIL snoop_filter.sdc:99 set_max_delay 1176 -ignore_clock_latency
       -from [core_rst_n] reaches 2427 endpoints outside its scope
   one_clock_multicycle.sdc: FAIL one_clock_multicycle.sdc:4 set_multicycle_path 2 -setup
       -from [8: u_reg_core.way_disable[0] ...] reaches 88 endpoints outside its scope

The first case frees ``test_mode``, so the reset bound reaches every
register behind the synchronizer, as the consensus term once did. The
second is a multicycle path on the core clock without a proof.

Open points
-----------

``make exceptions`` fails in shift mode at both levels. With ``scan_en``
held at 1, OpenSTA disables the unconditional CLK to GCLK arc of the
kit's ICG cell, so flops behind a clock gate see no rising clock edge and
their SI pins lose every check (4,531 in the slice, 5,717 at the top,
together with two and three scan outputs). OpenROAD 26Q2 gave the same
result on the same files. The sign-off runs' own shift-mode reports do
list setup and hold slack on these SI pins (all 5,639 of the slice), so
the two ways of reading the design differ. The cause has not been found,
and the shift-mode chain timing of gated flops is not confirmed by this
report.

The startpoint scope is checked on the worst path to each endpoint only.
The counts are taken at SS. The FF and TT corners and the sign-off
command's own exception items were not run again, because the SDCs did
not change.
