Sign-off of release 2.0.3
=========================

Run ``r33``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of ``e0aafb1``, 02:14 to 04:20 on 2026-12-24 (126 minutes, beside CI
run ``ci34`` and run ``f34``). Its build folder was not empty. It began as a copy of
``r29``'s build, on which an earlier start of the run (``r33a``, at
``8ed0794``, which differs only in the bench) rebuilt the slice's layout
to the same final DEF and synthesized the top before it was stopped during
the top's sign-off. The kit and the slice's synthesis are ``r29``'s, since
the content of their inputs was unchanged. ``r33`` laid out the top again
(the slice's timing views had been written anew), ran both sign-offs, the
own checks and the hand-off. The make ended without an error line; its
exit status was not recorded. The lines below are copied from its log, each cut at 150
characters. Its final DEFs have the sha256 ``c53e8525`` (slice, as in
``r29``) and ``1ded476d`` (top). The hand-off's manifest names the commit
``e0aafb1+changes``, because the sign-off's ``--record`` had written
``runs/signoff.csv`` in the clone before the hand-off ran. The committed top
picture was made by ``make top-picture THREADS=8`` in the same checkout
after the run, which rebuilt nothing else; the slice picture is unchanged.

Slice
-----

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  electrical   13 of 13 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 96 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  corners      17 of 17 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 98 s
   PASS  crossings    2 of 2 items passed, 113 s
   PASS  rtl          6 of 6 items passed, 142 s
   PASS  exceptions   3 of 3 items passed, 575 s
   PASS  constrained  19 of 19 items passed, 575 s
   PASS  clocks       10 of 10 items passed, 575 s
   PASS  sdc          20 of 20 items passed, 575 s
   PASS  equiv        6 of 6 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1016 s
   PASS  macros       11 of 11 items passed, 1075 s
   PASS  bench        15 of 15 items passed, 1224 s
   PASS  coverage     3 of 3 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  gatesim      24 of 24 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  power        3 of 3 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1745 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=2.0711e+05 bench_misses_per_cycle=1 bench_latency_cycles=10 synth
   SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    8 of 8 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  corners      17 of 17 items passed, 212 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 341 s
   PASS  macros       7 of 7 items passed, 636 s
   PASS  rtl          6 of 6 items passed, 666 s
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 1279 s
   PASS  bench        16 of 16 items passed, 1532 s
   PASS  power        4 of 4 items passed, 1635 s
   PASS  clocks       16 of 16 items passed, 1707 s
   PASS  constrained  19 of 19 items passed, 1707 s
   PASS  exceptions   3 of 3 items passed, 1708 s
   PASS  sdc          23 of 23 items passed, 1708 s
   PASS  routing      6 of 6 items passed, 1752 s
   PASS  gatesim      24 of 24 items passed, 1814 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  mutants      2 of 2 items passed, 2921 s
   PASS  drc          3 of 3 items passed, 3627 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=2.0711e+05 bench_misses_per_cycle=1 bench_latency_cycles=10 synth
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top, flat over both levels (``make flat-timing``)
-------------------------------------------------

::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS  ins min  ins max ins mean    skew unannot
   SS     func        15.1        0.0      20.7        0.0    456.7    522.7    477.4    66.0   0.33%
   SS     shift      165.9        0.0      20.7        0.0    456.7    522.7    477.4    66.0   0.33%
   FF     func       209.8        0.0       4.5        0.0    291.9    342.6    307.0    50.7   0.33%
   FF     shift      570.1        0.0       4.5        0.0    291.9    342.6    307.0    50.7   0.33%
   worst paths:
     SS func setup: g_root[2].u_root_port.sent_stream_q[0]$_SDFF_PP0_/QN -> u_order.stream_busy[35]$_SDFF_PP0_/D
     SS func hold:  g_side[4].u_side.u_ans_fifo.spare_q[13]$_DFF_P_/QN -> g_side[6].u_side.u_ans_fifo.out_data[44]$_DFF_P_/SI
     SS shift setup: core_rst_n -> g_cpl[3].u_cpl_port.u_arb.u_rr.above_q[8]$_SDFFE_PP1P_/D
     SS shift hold:  g_side[4].u_side.u_ans_fifo.spare_q[13]$_DFF_P_/QN -> g_side[6].u_side.u_ans_fifo.out_data[44]$_DFF_P_/SI
     FF func setup: rc2_req_valid -> g_root[2].u_root_port.g_entry[1].entry_target_q[3]$_DFFE_PP_/D
     FF func hold:  g_cpl[3].u_cpl_port.u_ns_queue.g_entry[0].entry_q[16]$_DFF_P_/QN -> g_cpl[0].u_cpl_port.u_ns_queue.g_entry[2].entry_q[20]$_DFF_P_/SI
     FF shift setup: core_rst_n -> g_cpl[3].u_cpl_port.u_arb.u_rr.above_q[8]$_SDFFE_PP1P_/D
     FF shift hold:  g_cpl[3].u_cpl_port.u_ns_queue.g_entry[0].entry_q[16]$_DFF_P_/QN -> g_cpl[0].u_cpl_port.u_ns_queue.g_entry[2].entry_q[20]$_DFF_P_/SI
   limits: slack >= 0, insertion <= 600.0 ps, skew <= 100.0 ps, unannotated <= 3.0%
   FLAT TIMING PASS

Own checks and hand-off
-----------------------

Every own check passed, and every faulty copy of the floorplan, four-state,
scan shift, completion credit and update guard checks failed as it should.
The unchanged copies of the credit and guard checks passed all twelve bench
runs with the checks bound in. Lines from the log:

::

   PASS utilization            52.2% of 13861 um2 (27964 cells, 5 macros), 52 +- 3 wanted
   0 checks failed
   PASS utilization            53.9% of 13861 um2 (30248 cells, 5 macros), 52 +- 3 wanted
   0 checks failed
   tests/cases/check_floorplan/routing_to_m7.mk: check failed as it should
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   tests/cases/xcheck/reg_ack_no_reset.patch: xcheck snoop_filter: FAIL, unknown control outputs: reg_ack
   scan shift filter_slice: PASS, 4 chains of 5751 flops in all shift the pattern intact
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
   scan shift snoop_filter: PASS, 40 chains of 57091 flops in all shift the pattern intact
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
   equivalence of filter_slice: exit 0, log build/handoff_work/equiv_filter_slice/run.log
   equivalence of snoop_filter: exit 0, log build/handoff_work/equiv_snoop_filter/run.log
   39 files in build/handoff/MANIFEST

Function checks of the later bench change
-----------------------------------------

The bench change ``e18502e`` adds two no-snoop writes on each idle stream
to the order run's stream sweep (``runs/cpl_pairs.rst``). Run ``f34``: a
clean clone of ``e18502e`` whose ``build/`` is ``r33``'s, with ``signoff run
--only lock,design,bench,coverage,mutants,gatesim`` at both levels side by
side, each with an ``--out`` of its own (``-j 3`` at the slice, ``-j 4`` at
the top), 02:56 to about 03:38, and ``make credit-check guard-check
THREADS=4`` with a build folder of its own, 03:50 to 04:12. The layouts and
every other group of the sign-off are ``r33``'s, since the bench is no
input of them. The sign-off's verdict for ``--only`` is SIGNOFF PARTIAL.

Slice::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        15 of 15 items passed, 1791 s
   PASS  coverage     3 of 3 items passed, 1878 s
   PASS  gatesim      24 of 24 items passed, 2150 s
   PASS  mutants      2 of 2 items passed, 2540 s
   SIGNOFF PARTIAL filter_slice (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, an

Top::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        16 of 16 items passed, 1274 s
   PASS  coverage     3 of 3 items passed, 1580 s
   PASS  gatesim      24 of 24 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 2362 s
   SIGNOFF PARTIAL snoop_filter (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, an

The top's mutant that survived ``r33`` (bit 1 of stream 35's send count
stuck at 1) is caught in the order run, and the top's mutant figures rise
from 93.3% to 96.7% (control 95.0%). The slice keeps 90.0% and 95.0% with
the same four survivors. The bench runs took 64 s at the slice and 63 s at
the top, with the machine loaded. ``make credit-check guard-check`` ended
without an error line: the unchanged copies passed all twelve bench runs
with the checks bound in, and all nine faulty copies failed as they should.
