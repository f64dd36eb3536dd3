Sign-off of release 2.0.2
=========================

Run ``r27``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of ``ff772e1`` with an empty ``build/``, started 07:34 on 2026-12-23.
The lines below are copied from its log, each cut at 150 characters. The
slice's final DEF equals that of the earlier clean run ``r26`` (sha256
``697ff019``), and the top's equals that of the trial layout ``w27d`` made
from the same commit on ``r26``'s slice (``a7688cf5``).

Slice
-----

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 93 s
   PASS  slack        36 of 36 items passed, 96 s
   PASS  corners      17 of 17 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  macros       11 of 11 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 727 s
   PASS  exceptions   3 of 3 items passed, 727 s
   PASS  clocks       10 of 10 items passed, 727 s
   PASS  sdc          20 of 20 items passed, 727 s
   PASS  routing      6 of 6 items passed, 1116 s
   PASS  coverage     3 of 3 items passed, 1117 s
   PASS  bench        15 of 15 items passed, 1117 s
   PASS  rtl          7 of 7 items passed, 1162 s
   PASS  power        3 of 3 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1249 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1413 s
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
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    8 of 8 items passed, 82 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 185 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        42 of 42 items passed, 187 s
   PASS  corners      17 of 17 items passed, 188 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  rtl          6 of 6 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 558 s
   PASS  macros       7 of 7 items passed, 608 s
   PASS  bench        16 of 16 items passed, 711 s
   PASS  coverage     3 of 3 items passed, 769 s
   PASS  routing      6 of 6 items passed, 1281 s
   PASS  gatesim      24 of 24 items passed, 1350 s
   PASS  power        4 of 4 items passed, 1417 s
   PASS  clocks       16 of 16 items passed, 1487 s
   PASS  constrained  19 of 19 items passed, 1487 s
   PASS  exceptions   3 of 3 items passed, 1487 s
   PASS  sdc          23 of 23 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  mutants      2 of 2 items passed, 2534 s
   PASS  drc          3 of 3 items passed, 3022 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=1.1528e+05 bench_misses_per_cycle=1 bench_latency_cycles=10 synth
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top, flat over both levels (``make flat-timing``)
-------------------------------------------------

::

   generated-by: laypnr 0.25.0 source=a6fef608b6be
   corner mode   setup WNS  setup TNS  hold WNS   hold TNS  ins min  ins max ins mean    skew unannot
   SS     func        25.3        0.0      23.0        0.0    445.2    517.8    475.7    72.7   0.34%
   SS     shift      234.2        0.0      23.0        0.0    445.2    517.8    475.7    72.7   0.34%
   FF     func       219.0        0.0       5.2        0.0    288.2    326.3    305.6    38.1   0.34%
   FF     shift      599.8        0.0       5.2        0.0    288.2    326.3    305.6    38.1   0.34%
   worst paths:
     SS func setup: g_root[3].u_root_port.sent_stream_q[3]$_SDFF_PP0_/QN -> u_order.stream_busy[12]$_SDFF_PP0_/D
     SS func hold:  u_slice4/u_decide.dec_macro[1]$_DFFE_PP_/QN -> u_slice4/u_update.u_fields_q.q[1]$_DFF_P_/SI
     SS shift setup: core_rst_n -> u_ioc_port.done_valid_q$_SDFF_PP0_/D
     SS shift hold:  u_slice4/u_decide.dec_macro[1]$_DFFE_PP_/QN -> u_slice4/u_update.u_fields_q.q[1]$_DFF_P_/SI
     FF func setup: rc3_req_valid -> g_root[3].u_root_port.g_entry[0].entry_q[65]$_DFFE_PP_/D
     FF func hold:  scan_in[39] -> u_reg_side.reg_rdata[12]$_SDFFE_PP0P_/SI
     FF shift setup: core_rst_n -> u_ioc_port.done_valid_q$_SDFF_PP0_/D
     FF shift hold:  scan_in[39] -> u_reg_side.reg_rdata[12]$_SDFFE_PP0P_/SI
   limits: slack >= 0, insertion <= 600.0 ps, skew <= 100.0 ps, unannotated <= 3.0%
   FLAT TIMING PASS

Own checks
----------

Every own check passed but two, and ``make signoff`` therefore ended with
exit status 2 after the hand-off. The floorplan check failed its
utilization item on the slice (``FAIL utilization 55.2% of 13648 um2 (30528
cells, 5 macros), 52 +- 3 wanted``), which stays open. The completion
credit check's new faulty copy ``held_before_fill`` had been written
against the completion FIFO before ``3d70935`` and did not apply. Lines from the log:

::

   FLAT TIMING PASS
   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   scan shift filter_slice: PASS, 4 chains of 5751 flops in all shift the pattern intact
   scan shift snoop_filter: PASS, 40 chains of 57027 flops in all shift the pattern intact
   exceptions filter_slice func: PASS
   exceptions filter_slice shift: PASS
   exceptions snoop_filter func: PASS
   exceptions snoop_filter shift: PASS
   tests/cases/check_floorplan/routing_to_m7.mk: check failed as it should
   credit_count_three: run failed as it should
   credit_lost_at_reset: run failed as it should
   credit_lost_when_full: run failed as it should
   credits_not_withheld: run failed as it should
   fence_dropped: run failed as it should
   snap_any_stuck0: workload failed as it should
   hold_at_once: workload failed as it should
   hold_kept_while_done: misspath failed as it should
   held_before_fill: patch does not apply
   held_before_fill: testbench did not build (build/credit_check/held_before_fill/build.log)
   liberty check filter_slice SS: PASS
   liberty check filter_slice TT: PASS
   liberty check filter_slice FF: PASS
   equivalence of filter_slice: exit 0
   equivalence of snoop_filter: exit 0
   39 files in build/handoff/MANIFEST

The patch was mended in ``a9438e4``; ``make credit-check`` in ``r27``'s
checkout at that commit, on the same build, passed: the unchanged copy passed every bench run with the checks, and
every faulty copy failed as it should (``held_before_fill``: ``completion
FIFO heads 0010, expected 0000``).

After the run, ``make top-picture THREADS=4`` in the same checkout started
the top's layout again from the floorplan, since the thread count is part of
the layout's stamp, and wrote over the top's stage 2 to 5 databases, reports
and logs in ``r27``'s build before it was stopped at 09:27. The final
databases, DEF and GDS, the sign-off's folders, the own checks' outputs and
the hand-off are ``r27``'s. The committed picture of the top was made by the
target's command on ``r27``'s final DEF. The figures above were read before.

