Sign-off of release 2.0.1
=========================

Run ``r25``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone of ``73b158e`` with an empty ``build/``, started 02:11 on 2026-12-23.
The lines below are copied from its log, each cut at 150 characters. Both final
DEFs equal those of the earlier clean run ``r24`` and of the working build
(sha256 ``c5ba11a7`` for the slice, ``3269c455`` for the top).

Slice
-----

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  crossings    2 of 2 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  corners      17 of 17 items passed, 85 s
   PASS  constrained  19 of 19 items passed, 226 s
   PASS  clocks       10 of 10 items passed, 226 s
   PASS  exceptions   3 of 3 items passed, 226 s
   PASS  sdc          20 of 20 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  macros       11 of 11 items passed, 942 s
   PASS  bench        15 of 15 items passed, 1038 s
   PASS  coverage     3 of 3 items passed, 1136 s
   PASS  power        3 of 3 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  gatesim      24 of 24 items passed, 1227 s
   PASS  mutants      2 of 2 items passed, 1358 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=58124 bench_misses_per_cycle=1 bench_latency_cycles=10 synth_c
   SIGNOFF PASS filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    8 of 8 items passed, 72 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  grid         7 of 7 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 521 s
   PASS  rtl          6 of 6 items passed, 789 s
   PASS  macros       7 of 7 items passed, 841 s
   PASS  parasitics   3 of 3 items passed, 890 s
   PASS  electrical   13 of 13 items passed, 891 s
   PASS  slack        42 of 42 items passed, 892 s
   PASS  corners      17 of 17 items passed, 893 s
   PASS  power        4 of 4 items passed, 1052 s
   PASS  coverage     3 of 3 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1473 s
   PASS  bench        16 of 16 items passed, 1494 s
   PASS  gatesim      24 of 24 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1595 s
   PASS  clocks       16 of 16 items passed, 1922 s
   PASS  constrained  19 of 19 items passed, 1922 s
   PASS  exceptions   3 of 3 items passed, 1922 s
   PASS  sdc          23 of 23 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 2796 s
   PASS  drc          3 of 3 items passed, 3117 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=58124 bench_misses_per_cycle=1 bench_latency_cycles=10 synth_c
   SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing over both levels (own check)
-----------------------------------------

::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS  ins min  ins max ins mean    skew unannot
   SS     func        17.6        0.0      18.3        0.0    449.3    518.6    467.8    69.3   0.37%
   SS     shift      166.4        0.0      18.3        0.0    449.3    518.6    467.8    69.3   0.37%
   FF     func       226.1        0.0       4.8        0.0    288.1    332.5    301.6    44.4   0.37%
   FF     shift      581.2        0.0       4.8        0.0    288.1    332.5    301.6    44.4   0.37%
   worst paths:
     SS func setup: g_root[1].u_root_port.g_entry[0].entry_q[46]$_DFFE_PP_/QN -> g_root[2].u_root_port.u_mem_arb.g_credit.u_credit.level_q[10]$_SDFFE_
     SS func hold:  scan_in[39] -> u_reg_reset.stage2$_DFF_P_/SI
     SS shift setup: core_rst_n -> g_root[0].u_root_port.u_mem_arb.u_rr.above_q[1]$_SDFFE_PP1P_/D
     SS shift hold:  scan_in[39] -> u_reg_reset.stage2$_DFF_P_/SI
     FF func setup: rc3_req_data[53] -> g_root[3].u_root_port.g_entry[1].entry_target_q[3]$_DFFE_PP_/D
     FF func hold:  g_cpl[0].u_cpl_port.u_ns_queue.g_entry[0].entry_q[1]$_DFF_P_/QN -> g_cpl[0].u_cpl_port.u_ns_queue.g_entry[1].entry_q[1]$_DFF_P_/SI
     FF shift setup: core_rst_n -> g_cpl[0].u_cpl_port.u_ns_queue.wr_q[1]$_SDFFE_PP0P_/D
     FF shift hold:  g_cpl[0].u_cpl_port.u_ns_queue.g_entry[0].entry_q[1]$_DFF_P_/QN -> g_cpl[0].u_cpl_port.u_ns_queue.g_entry[1].entry_q[1]$_DFF_P_/S
   ...
   FLAT TIMING PASS
   core_clk flat: 55106 sinks, insertion 443.6 to 512.8 ps, skew 69.2 ps

Own checks and hand-off
-----------------------

The last line is the exit status of ``make signoff``, written by the
command that started the run.

::

   xcheck snoop_filter: PASS, 13 control outputs known for 600 cycles after reset
   scan shift filter_slice: PASS, 4 chains of 5695 flops in all shift the pattern intact
   exceptions filter_slice func: PASS
   exceptions filter_slice shift: PASS
   exceptions snoop_filter func: PASS
   exceptions snoop_filter shift: PASS
   unchanged: throughput run passed with the credit checks
   snap_any_stuck0: workload failed as it should
   scan shift snoop_filter: PASS, 40 chains of 55131 flops in all shift the pattern intact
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
   equivalence of filter_slice: exit 0, log /var/cache/sperrylite-sf/r25-build/handoff_work/equiv_filter_slice/run.log
   equivalence of snoop_filter: exit 0, log /var/cache/sperrylite-sf/r25-build/handoff_work/equiv_snoop_filter/run.log
   39 files in build/handoff/MANIFEST
   EXIT 0
