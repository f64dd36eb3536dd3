Register access and ready outputs at a core reset
=================================================

Two faults at the ports of the top: a register access cut by a core reset
was acknowledged during the reset or initialization and then lost, and the
ready outputs of the root and fabric ports were still 1 at the third edge
after ``core_rst_n`` fell, at which the FIFOs behind them are cleared.

Register access across a core reset
-----------------------------------

The ``reg_clk`` half learned of a core reset only from ``core_up``, which
the core half clears at the third core edge and which then crosses a
two-flop synchronizer. A done toggle of an access made just before the
reset was already crossing, so the half raised ``reg_ack`` in that window,
with a read word the reset had cleared and a write the reset then undid.
The bench's register monitor also judged a rising ``reg_ack`` one register
cycle late, so it could not tell an acknowledge before the fall from one
after it.

The half's synchronizers of the done toggle, ``core_up`` and the echo are
now cleared by ``core_rst_n`` AND ``reg_rst_n`` through an AND2 cell, so
that ``run`` falls with either pin (commit ``e4ad67c``). The same cause was
found in the other direction. The core half learned of a register reset
only from ``reg_up``, which the ``reg_clk`` half clears at its third edge
together with the request toggle and the held words, so a toggle waiting at
the core during initialization could be taken with held words in change.
The core half now samples ``reg_rst_n`` through a ``sync_cell`` of its own
and stops within three core cycles. It is sampled there, not used as a
clear, because the core registers live on through a register reset and an
asynchronous stop could cut a write halfway.

Ready outputs at the third edge
-------------------------------

``ready_q`` of each root port and the fabric port's ready register took the
synchronized reset as a synchronous reset, so they changed only at the
third edge. Each ready output is now ANDed with the core reset
synchronizer's second stage (commit ``b788700``). The stage is taken before
the test bypass. Gated by the bypassed reset instead, the outputs would
have had a path from ``core_rst_n`` in test mode, where the shift mode's
bound of 1,052 ps less the 4 ns output delay leaves -2,948 ps of required
time (checked with the static timer on a two-cell netlist).

Runs
----

Every run is the project's testbench on ``tb/sf_tb.f`` with the platform's
standard-cell models, timing off, four threads, simulator seed 1. The
tests ``reset_access`` and ``reset_ready`` are new (commits ``d08a548`` and
``f7bb4b5``). ``reset_access`` sweeps ``core_rst_n`` from 33 to 55 core
cycles after ``reg_req`` rose, at a random point of a cycle and low for 3
to 8 cycles, four rounds, for a held WAY_DISABLE write and a held STATUS
read (92 cuts each). ``reset_ready`` makes 40 core resets at random points
of a cycle, with all five ports offering from the fall on. The bench now
checks the ready outputs at the third edge in every run. Before, at
``d08a548`` for ``reset_ready``, and with the RTL of ``b788700`` and the
bench of ``f7bb4b5`` for ``reset_access``::

   ERROR cycle 420: rc0_req_ready is 1 at the third edge after core_rst_n fell, and the request offered is taken
   ERROR cycle 420: fab_in_ready is 1 at the third edge after core_rst_n fell, and the message offered is taken
   ERROR cycle 2628: WAY_DISABLE write, core_rst_n 37 cycles after reg_req: reg_ack rose 11 core cycles after core_rst_n rose, before initialization ended
   ERROR cycle 2707: WAY_DISABLE write, core_rst_n 37 cycles after reg_req: WAY_DISABLE reads 00 after the reset, written 1c
   reset_access: 92 cuts, 2 acknowledged before core_rst_n fell, 15 acknowledged after initialization, 75 failed

A STATUS read from an earlier probe at ``d08a548``::

   ERROR cycle 41724: STATUS read, core_rst_n 36 cycles after reg_req: STATUS read returned 0

After, at ``e4ad67c``::

   reset_access: 92 cuts, 4 acknowledged before core_rst_n fell, 88 acknowledged after initialization, 0 failed
   reset_access: 92 cuts, 4 acknowledged before core_rst_n fell, 88 acknowledged after initialization, 0 failed
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - plusargs
     - before (write, read: early, after initialization, failed)
     - after
   * - ``+test=reset_access +period_ns=1.052``
     - 2/15/75, 4/12/76, fail
     - 4/88/0, 4/88/0, pass
   * - ``+test=reset_access +seed=2 +period_ns=1.176``
     - 27/0/65, 25/0/67, fail
     - 26/66/0, 26/66/0, pass
   * - ``+test=reset_access +seed=3 +period_ns=1.052``
     - 4/13/75, 2/13/77, fail
     - 4/88/0, 3/89/0, pass
   * - ``+test=reset_access +seed=4 +period_ns=1.176``
     - 25/0/67, 25/0/67, fail
     - 27/65/0, 24/68/0, pass
   * - ``+test=reset_ready +period_ns=1.052``
     - 200 errors, every port at every reset, fail
     - pass, 12,900 cycles
   * - ``+test=reset_ready +seed=2 +period_ns=1.176``
     - not run
     - pass, 12,915 cycles
   * - ``+test=core_reset +period_ns=1.052``
     - pass, with the bench of ``5711e81``
     - pass, 6,193 cycles
   * - ``+test=reg_reset +period_ns=1.176``
     - not run
     - pass, 3,284 cycles
   * - ``+test=random +seed=1 +period_ns=1.052``
     - not run
     - pass, 6,713 cycles
   * - ``+test=parity +period_ns=1.052``
     - not run
     - pass, 36,560 cycles

The bench of ``e4ad67c`` built in Verilator, as the sign-off builds it,
passes ``reset_access``, ``reset_ready`` and ``core_reset`` at 1.052 ns
(81,473, 12,872 and 6,427 cycles).

The sweep fails more offsets than the 5 to 8 of about 40 first reported, because
``reg_req`` rises at one phase after a register edge here, so every cut
that falls between the core's access and the acknowledge fails.

Not checked
-----------

No test covers the register reset's side. The window there is a toggle
held at the core until initialization ends within a few core cycles of the
``reg_clk`` half's third edge, which the existing ``reg_reset`` run does
not reach. Synthesis, layout and the crossings check were not run on the
repair. Of the mutant proofs, those of the root port and the register
side were run (``older_reset_lost`` and ``done_match_reset_inverted``
proved, their controls not), the latter with ``bridge_rst_n`` held in
reset beside the other clears; the slice's were not, since the slice did
not change. A core reset that falls within a register
flop's aperture of a ``reg_clk`` edge can still leave that edge's
``reg_ack`` and ``reg_rdata`` unresolved for one register cycle, as with
any asynchronous pin.
