Sign-off of release 2.0.2
=========================

Run ``r29``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of ``9954abc`` with an empty ``build/``, 18:01 to 20:01 on
2026-12-23, exit status 0. The lines below are copied from its log, each
cut at 150 characters. Its final DEFs have the sha256 ``c53e8525`` (slice)
and ``5fa93c8d`` (top). The hand-off's manifest names the commit
``9954abc+changes``, because the sign-off's ``--record`` and the slice's
picture target had written ``runs/signoff.csv`` and the slice picture in
the clone before the hand-off ran. The committed pictures were made by the
slice's target in the run and by ``make top-picture THREADS=8`` in the same
checkout after it, which rebuilt nothing else.

The earlier clean run ``r27`` of ``ff772e1`` signed off both levels and
ended with exit status 2, since the floorplan check read 55.2% on the
routed slice and one faulty copy of the completion credit check no longer
applied (``runs/slice_outline_2_0_2.rst``). The clean run ``r28`` of
``92fc792`` reached SIGNOFF PASS at both levels and stopped with the machine
during its own checks; its build and log were lost, and none of its
figures is used.

Slice
-----

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    2 of 2 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 96 s
   PASS  slack        36 of 36 items passed, 96 s
   PASS  corners      17 of 17 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 102 s
   PASS  macros       11 of 11 items passed, 575 s
   PASS  clocks       10 of 10 items passed, 580 s
   PASS  exceptions   3 of 3 items passed, 580 s
   PASS  constrained  19 of 19 items passed, 580 s
   PASS  sdc          20 of 20 items passed, 581 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  bench        15 of 15 items passed, 1286 s
   PASS  coverage     3 of 3 items passed, 1289 s
   PASS  gatesim      24 of 24 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1525 s
   PASS  power        3 of 3 items passed, 1543 s
   PASS  ir           2 of 2 items passed, 1590 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=1.1528e+05 bench_misses_per_cycle=1 bench_latency_cycles=10 synth
   SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  crossings    8 of 8 items passed, 110 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   13 of 13 items passed, 227 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  corners      17 of 17 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 327 s
   PASS  macros       7 of 7 items passed, 487 s
   PASS  lvs          7 of 7 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 1411 s
   PASS  constrained  19 of 19 items passed, 1411 s
   PASS  exceptions   3 of 3 items passed, 1411 s
   PASS  sdc          23 of 23 items passed, 1412 s
   PASS  bench        16 of 16 items passed, 1420 s
   PASS  coverage     3 of 3 items passed, 1468 s
   PASS  power        4 of 4 items passed, 1557 s
   PASS  routing      6 of 6 items passed, 1735 s
   PASS  gatesim      24 of 24 items passed, 1790 s
   PASS  ir           2 of 2 items passed, 1823 s
   PASS  mutants      2 of 2 items passed, 2794 s
   PASS  drc          3 of 3 items passed, 3318 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=1.1528e+05 bench_misses_per_cycle=1 bench_latency_cycles=10 synth
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top, flat over both levels (``make flat-timing``)
-------------------------------------------------

::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS  ins min  ins max ins mean    skew unannot
   SS     func        18.2        0.0      22.4        0.0    444.0    507.6    465.5    63.5   0.34%
   SS     shift      208.8        0.0      22.4        0.0    444.0    507.6    465.5    63.5   0.34%
   FF     func       204.0        0.0       6.2        0.0    277.4    319.6    297.2    42.1   0.34%
   FF     shift      593.2        0.0       6.2        0.0    277.4    319.6    297.2    42.1   0.34%
   worst paths:
     SS func setup: rc2_req_valid -> g_root[2].u_root_port.g_entry[0].entry_q[6]$_DFFE_PP_/D
     SS func hold:  g_side[0].u_side.u_binv_fifo.out_data[52]$_DFF_P_/QN -> g_cpl[3].u_cpl_port.u_arb.g_credit.u_credit.level_q[9]$_SDFFE_PP0P_/SI
     SS shift setup: core_rst_n -> u_ioc_port.done_valid_q$_SDFF_PP0_/D
     SS shift hold:  g_side[0].u_side.u_binv_fifo.out_data[52]$_DFF_P_/QN -> g_cpl[3].u_cpl_port.u_arb.g_credit.u_credit.level_q[9]$_SDFFE_PP0P_/SI
     FF func setup: rc3_req_valid -> g_root[3].u_root_port.valid_q[0]$_SDFF_PP0_/D
     FF func hold:  g_root[1].u_root_port.g_copy[5].u_arb.g_credit.u_credit.level_q[2]$_SDFFE_PP1P_/QN -> g_root[1].u_root_port.g_copy[5].u_arb.g_credit.
     FF shift setup: core_rst_n -> u_ioc_port.done_valid_q$_SDFF_PP0_/D
     FF shift hold:  g_root[1].u_root_port.g_copy[5].u_arb.g_credit.u_credit.level_q[2]$_SDFFE_PP1P_/QN -> g_root[1].u_root_port.g_copy[5].u_arb.g_credit
   limits: slack >= 0, insertion <= 600.0 ps, skew <= 100.0 ps, unannotated <= 3.0%
   FLAT TIMING PASS

Own checks and hand-off
-----------------------

Every own check passed, and every faulty copy of the floorplan, four-state,
scan shift, completion credit and update guard checks failed as it should.
The unchanged copies of the credit and guard checks passed all twelve bench
runs with the checks bound in. Lines from the log:

::

   PASS utilization            53.9% of 13861 um2 (30248 cells, 5 macros), 52 +- 3 wanted
   0 checks failed
   tests/cases/check_floorplan/routing_to_m7.mk: check failed as it should
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   tests/cases/xcheck/reg_ack_no_reset.patch: xcheck snoop_filter: FAIL, unknown control outputs: reg_ack
   scan shift filter_slice: PASS, 4 chains of 5751 flops in all shift the pattern intact
   cut: filter_slice chain 3: net _04843_ reaches nothing after 855 flops, scan shift filter_slice: FAIL, 3 problems
   enable: chain 3: FAIL, scan shift filter_slice: FAIL, 1 problems
   FLAT TIMING PASS
   exceptions filter_slice func: PASS
   exceptions filter_slice shift: PASS
   exceptions snoop_filter func: PASS
   exceptions snoop_filter shift: PASS
   credit_count_three: run failed as it should
   credit_lost_at_reset: run failed as it should
   credit_lost_when_full: run failed as it should
   credits_not_withheld: run failed as it should
   fence_dropped: run failed as it should
   held_before_fill: run failed as it should
   snap_any_stuck0: workload failed as it should
   hold_at_once: workload failed as it should
   hold_kept_while_done: misspath failed as it should
   scan shift snoop_filter: PASS, 40 chains of 57027 flops in all shift the pattern intact
   lef check: PASS
   lef check: PASS
   lvs netlist check: PASS
   lvs netlist check: PASS
   liberty check filter_slice SS: PASS
   liberty check filter_slice TT: PASS
   liberty check filter_slice FF: PASS
   liberty check snoop_filter SS: PASS
   liberty check snoop_filter TT: PASS
   liberty check snoop_filter FF: PASS
   equivalence of filter_slice: exit 0
   equivalence of snoop_filter: exit 0
   39 files in build/handoff/MANIFEST
   EXIT 0

Function checks of the later bench change
-----------------------------------------

The bench change ``b86bcbe`` lengthens the order run's completion FIFO age
phase (``runs/cpl_age_test.rst``). Run ``f30``: a clean clone of
``60ae73f`` on a copy of ``r29``'s build (its credit and guard check and
hand-off folders left out), with ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` at both levels side by side
(``-j 4`` at the slice, ``-j 6`` at the top), 21:51 to about 22:31, and then
``make credit-check guard-check THREADS=4``. CI run ``ci30`` ran beside
them. The layouts and every other group of the sign-off are ``r29``'s, since
the bench is no input of them. The sign-off's verdict for ``--only`` is
SIGNOFF PARTIAL.

Slice::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        15 of 15 items passed, 1563 s
   PASS  coverage     3 of 3 items passed, 1649 s
   PASS  gatesim      24 of 24 items passed, 1880 s
   PASS  mutants      2 of 2 items passed, 2161 s
   SIGNOFF PARTIAL filter_slice (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, an

Top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 1005 s
   PASS  mutants      2 of 2 items passed, 1498 s
   SIGNOFF PARTIAL snoop_filter (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, an

The top's mutant that survived ``r29`` is caught in the order run::

   2,all,caught,"test=order,period_ns=1.052","rtl/top_cpl_fifo.sv:89: g_side[6].u_side.u_cpl_fifo.older_q[1] stuck at 1 in 'waiting[j] && older_q[j][i]', ...

and the top's mutant figures rise from 93.3% to 96.7% (control 95.0%). The
slice keeps 90.0% and 95.0% with the same four survivors. The bench runs
took 51.0 s at the slice and 51.8 s at the top, with all 15 cores busy.
``make credit-check guard-check`` ended with exit status 0 at 22:50: the
unchanged copies passed all twelve bench runs with the checks bound in, and
every faulty copy failed as it should::

   held_before_fill: run failed as it should
   credits_not_withheld: run failed as it should
   snap_any_stuck0: workload failed as it should
   hold_at_once: workload failed as it should
   hold_kept_while_done: misspath failed as it should
