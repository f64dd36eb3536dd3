Runs
====

The table holds the runs of the snoop filter that decided something, in the
order in which they were made, on 2026-12-20 and, for the rows after
midnight, 2026-12-21 (release 1.1's rows from 11:10 on; the last ends just after midnight), on 2026-12-22 from ``release_1_1`` on (release 2.0), and from 23:30 on
2026-12-22 into 2026-12-23 from ``tp/base`` on (release 2.0.1), and from 04:55 on
2026-12-23 from ``tp28/old`` on (release 2.0.2), and from 23:45 on
2026-12-23 into 2026-12-24 from ``base`` on (release 2.0.3). A run is named by its
folder under ``build/``, or by the folder's own name for the synthesis
sweep and the crossings probes. The commit is the one that took up the
run's outcome. The records beside this file give the cause, the fix and
the figures before and after for each group of runs.

Setup slack (WNS and TNS) is at the slow corner, and the worst hold slack
is at the fast corner for a routed layout and at the slow corner with ideal
clocks for a placed one. Top layout rows give the slack that the layout
reports after the clock tree (at CTS), because the routed top is timed by
the sign-off run. Overflow counts the global router's overflowed
gcell edges (for the top placements, gcells over capacity). DRC counts the
detailed router's violations at the end of routing, or the sign-off deck's
markers where the sign-off ran it. Every slice slack marked (e) passes
through an SRAM macro and rests on the macros' typical-only timing view, so
it is an estimate. For synthesis, model and simulation runs the area column holds
the run's main result instead.

.. list-table::
   :header-rows: 1

   * - time
     - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, utilization
     - commit
   * - 16:20
     - ``slice-layout/real1``
     - slice, 32 entries
     - placed
     - +87.9 (e)
     - 0
     - +23.3
     - n/a
     - n/a
     - 54.1% of 12,138 um2 core
     - ``76b5052``
   * - 16:20
     - ``top_layout/run1``
     - top, stand-in slice
     - placed
     - +74.6
     - 0
     - n/a
     - 0 in the band
     - n/a
     - band cut 86%
     - ``ab7f8a9``
   * - 16:22
     - ``top_layout/run2_guides``
     - top, stand-in slice
     - placed
     - +10.7
     - 0
     - n/a
     - 2,045 gcells
     - n/a
     - n/a
     - dropped
   * - 16:26
     - ``slice-layout/real4``
     - slice, 32 entries
     - placed
     - +55.3 (e)
     - 0
     - +16.1
     - n/a
     - n/a
     - 52.0% of 12,629 um2 core
     - ``76b5052``
   * - 16:27
     - ``slice-layout/real5``
     - slice, 32 entries
     - placed
     - +56.4 (e)
     - 0
     - +16.0
     - 1 track
     - n/a
     - 51.9%
     - ``e71f6de``
   * - 16:30
     - ``slice-layout/flip``
     - slice, 32 entries
     - placed
     - +78.1 (e)
     - 0
     - +16.6
     - 0
     - n/a
     - 51.9%
     - ``db82987``
   * - 16:40
     - ``model/seed``, M5 and M6 copies
     - slice protocol
     - model check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - errors at 80,274 and 331,640 states
     - ``7c4b795``
   * - before 16:47
     - top placement before the boundary registers (not kept)
     - top
     - placed
     - -93.6
     - -966
     - n/a
     - n/a
     - n/a
     - 28,944 cells
     - ``655f271``
   * - 16:47
     - ``top_fix2/b``
     - top
     - placed
     - +37.6
     - 0
     - n/a
     - 122 gcells
     - n/a
     - 28,541 cells, band cut 96.2%
     - ``655f271``
   * - 16:51
     - ``d32`` to ``d48``
     - slice
     - synthesis
     - -120.0 to +4.6 (e)
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,155 to 26,994 cells
     - ``c042df1``
   * - 16:54
     - ``setup/probe_top_3``
     - top
     - synthesis, crossings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings fail
     - ``39371c8``
   * - 16:58
     - ``xprobe``
     - top
     - synthesis, crossings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings 10 of 10
     - ``39371c8``
   * - 17:10
     - ``xprobe2``
     - top
     - synthesis, crossings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - crossings 10 of 10
     - ``6076423``
   * - 17:18
     - ``top_cts/route1``
     - top
     - routed
     - n/a
     - n/a
     - n/a
     - 36
     - 0
     - 109,063 um2 cells
     - ``adc1000``
   * - 17:34, 17:51
     - ``slice_r3`` base and ``f2``
     - top with slices
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.836 to 4.000 lookups a cycle
     - ``81baa7e``
   * - 17:36
     - ``filter_slice/logs/layout``
     - slice, 41 entries
     - routed
     - +35.2 (e)
     - 0
     - +7.1
     - 1
     - 0
     - 51.7% of 13,648 um2 core
     - ``d30ba87``
   * - 17:40
     - ``top_cts/real1``
     - top
     - routed
     - +41.3 at CTS
     - 0
     - +10.1 at CTS
     - 401
     - 0
     - 118,282 um2 cells
     - ``31df702``
   * - 17:54
     - ``filter_slice/signoff_r1``
     - slice, 41 entries
     - sign-off, FAIL
     - +55.6 (e)
     - 0
     - +6.8
     - n/a
     - 0
     - 53.3%, 26,883 cells
     - ``ab68632``
   * - 17:54
     - ``top_cts/real2``
     - top, density 0.45
     - routed
     - +18.5 at CTS
     - 0
     - +11.2 at CTS
     - 19
     - 0
     - 118,310 um2 cells
     - ``31df702``
   * - 17:57
     - ``filter_slice/logs/layout2``
     - slice, 41 entries
     - routed
     - +56.7 (e)
     - 0
     - +8.3
     - 23
     - 0
     - 52.9%
     - ``778ad86``
   * - 18:01
     - ``modelorder``, M9 and M10
     - slice protocol
     - model check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - errors at 70,079 and 344,126 states
     - ``87fdd63``
   * - 18:06
     - ``top_cts/so_timing``
     - top
     - timing sign-off, FAIL
     - +95.5
     - 0
     - +11.9
     - n/a
     - n/a
     - n/a
     - ``6f56b3b``
   * - 18:07
     - ``model``
     - slice protocol
     - model check, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,389,877 and 8,949,670 states
     - ``6b3e02a``
   * - 18:08
     - ``top_cts/real4``
     - top
     - routed
     - +41.2 at CTS
     - 0
     - +8.2 at CTS
     - 136
     - 0
     - 118,136 um2 cells
     - ``01330e4``
   * - 18:08
     - ``snoop_filter/signoff_r1``
     - top
     - sign-off, running
     - not yet written
     - not yet written
     - not yet written
     - n/a
     - not yet run
     - 567.7 by 272.2 um die
     - open
   * - 18:08
     - ``model/seed/any_fill``, M11
     - slice protocol
     - model check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - error at 396,848 states
     - open
   * - 18:10
     - ``filter_slice/signoff_ir``
     - slice, 41 entries
     - IR drop only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 0.75%
     - ``ab68632``
   * - 18:16
     - ``filter_slice/logs/layout3``
     - slice, 41 entries
     - routed
     - +77.9 (e)
     - 0
     - +9.2
     - 0
     - 0
     - 52.8%, 27,889 cells
     - ``778ad86``
   * - 18:22
     - ``filter_slice/signoff_r2``
     - slice, 41 entries
     - sign-off, stopped
     - passes (e)
     - 0
     - passes
     - n/a
     - not run
     - 52.8%
     - ``79e7297``
   * - 18:28
     - ``tb3``
     - top with slices
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - parity run fails, 10 of 11 pass
     - open
   * - 18:35
     - ``filter_slice/logs/layout4``
     - slice, 41 entries
     - routed
     - +80.3 (e)
     - 0
     - +9.1
     - 1
     - 0
     - 52.8%, 27,888 cells
     - ``79e7297``
   * - 18:40
     - ``filter_slice/signoff_r3``
     - slice, 41 entries
     - sign-off, stopped
     - +88.2 (e)
     - 0
     - +8.1
     - n/a
     - not run
     - 52.8%
     - none
   * - 18:44
     - ``filter_slice/logs/layout5``
     - slice, 41 entries
     - routed
     - +26.4 at global route (e)
     - 0
     - +10.2 at global route
     - 0
     - 0
     - 52.8%, 27,888 cells
     - ``b4809e5``
   * - 18:47
     - ``filter_slice/signoff_r4``
     - slice, 41 entries
     - sign-off, FAIL
     - +62.4 (e)
     - 0
     - +6.6
     - n/a
     - 0
     - 54.4%, 27,850 cells
     - open
   * - 20:05
     - ``filter_slice/signoff_r5``
     - slice, 41 entries
     - sign-off, FAIL
     - +64.3 (e)
     - 0
     - +7.8
     - n/a
     - 0
     - 54.4%, 22,724 cells synthesized
     - ``a8e7dde``
   * - 20:40
     - ``filter_slice/signoff_r6``
     - slice, 41 entries
     - sign-off, FAIL on record only
     - +64.3 (e)
     - 0
     - +7.8
     - n/a
     - 0
     - 4,366 um2 of cells, 29.3 mW
     - ``a8e7dde``
   * - 20:40
     - ``signoff/snoop_filter``
     - top with eight slices
     - sign-off, FAIL on IR drop, levels and record
     - +58.3
     - 0
     - +8.6
     - 0
     - 0
     - 7,506 um2 of cells, 246 mW, IR 2.14% / 2.19%
     - ``a8e7dde``
   * - 20:35
     - ``flat_timing``
     - both levels flat
     - flat timing, SS and FF, both modes
     - +64.2
     - 0
     - +7.0 at FF
     - n/a
     - n/a
     - insertion 432 to 496 ps, skew 63.9 ps
     - ``bafd213``
   * - 21:12
     - CI in a fresh clone
     - both levels
     - make ci, 13 steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 passed, 0 failed, about 30 minutes under load
     - ``a8e7dde``
   * - 21:20
     - ``filter_slice/signoff_r7``
     - slice, 41 entries
     - sign-off, PASS
     - +64.3 (e)
     - 0
     - +7.8
     - n/a
     - 0
     - 4,366 um2 of cells, 29.3 mW
     - ``72fe847``
   * - 22:30
     - ``base``, ``exp1``, ``b1``, ``sim/final``
     - top with eight slices
     - bench, workload window over all slices
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.661 lookups a cycle before, 4.000 with the four-entry completion FIFO
     - ``191d0f9``
   * - 22:30
     - ``base_run``
     - top, grid of the whole run
     - clock tree
     - +1.8 (placed -110.9)
     - 0
     - +8.2
     - n/a
     - n/a
     - placed timing against the tree's
     - ``8b7ebef``
   * - 22:32
     - ``snoop_filter/layout``
     - top, M7 straps every 5.4 um
     - routed
     - -13.6
     - -14.6
     - +8.0
     - 68
     - 0
     - IR 12.67 mV (VDD) in the level analysis
     - ``3405b43``
   * - 22:40
     - ``synth_base``, ``snoop_filter/synth``
     - top, slice timing view
     - synthesis, SS
     - +6 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,518 cells, against 28,596 before
     - ``191d0f9``
   * - 22:40
     - ``snoop_filter/layout_m8``
     - top, M7 and M8 straps every 5.4 um
     - routed
     - +2.9 (placed -110.7)
     - 0
     - +8.2
     - 60
     - 0
     - IR 10.52 mV (VDD) in the level analysis
     - ``3405b43``
   * - 22:43
     - ``so_ir_1``
     - top, ``snoop_filter/layout``
     - sign-off, ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11.9 mW, no slice run found, IR 0.18% / 0.20%
     - ``3405b43``
   * - 22:47
     - ``exceptions``
     - both levels, both modes
     - exception report, PASS; three widened SDCs fail it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 371 (func) and 2,710 (shift) endpoints under an exception; gated flops' SI pins timed in shift with the clock gates open
     - ``a3d5c6e``
   * - 22:54
     - ``so_ir_2``
     - top, ``snoop_filter/layout_m8``
     - sign-off, ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 246 mW, IR 1.54% (VDD) / 1.16% (VSS)
     - ``3405b43``
   * - 22:55
     - ``handoff`` (``make handoff``)
     - both levels
     - hand-off views and their checks, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 34 files, the top's Liberty within 1.3 ps of the routed top on setup and 8.6 ps (pessimistic) on hold, LEF pins and netlists matching
     - ``868d28f``
   * - 23:05
     - ``so_ir_3``
     - top, ``snoop_filter/layout_m8``
     - sign-off, ir only, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 1.54% (VDD) / 1.16% (VSS), no pending row
     - ``fec9d5a``
   * - 23:44
     - ``signoff/filter_slice`` (working build)
     - slice, closure RTL
     - sign-off, FAIL on record only (figures moved)
     - +73.7 (e)
     - 0
     - +7.9
     - n/a
     - 0
     - 54.0% after routing, 29.5 mW
     - ``38b926d``
   * - 23:44
     - ``signoff/snoop_filter`` (working build)
     - top, closure RTL
     - sign-off, FAIL on rtl (memory cell in the read) and levels
     - +33.0
     - 0
     - +5.7
     - n/a
     - 0
     - 29,556 cells
     - ``6a00c89``
   * - 00:43
     - ``release`` (``make signoff``, clean checkout)
     - both levels
     - SIGNOFF PASS at both levels; own checks pass; hand-off Liberty check fails at SS and TT
     - slice +73.7 (e), top +55.9, flat +66.6
     - 0
     - slice +7.9, top +8.4, flat +8.3
     - n/a
     - 0
     - 211,564 cells, IR 0.75% and 1.55%, 248.7 mW
     - ``a7597cf``
   * - 01:07
     - ``release/filter_slice`` (``--release``)
     - slice
     - SIGNOFF PASS, 29 checks with the record
     - +73.7 (e)
     - 0
     - +7.9
     - n/a
     - 0
     - as ``release``
     - ``1b46dad``
   * - 01:58
     - ``release/snoop_filter`` (``--release``)
     - top
     - SIGNOFF PASS, 30 checks with the record
     - +55.9
     - 0
     - +8.4
     - n/a
     - 0
     - as ``release``
     - ``1b46dad``
   * - 02:11
     - ``release`` (``make handoff`` again)
     - both levels
     - hand-off with manifest; LEF and equivalence checks pass, Liberty check fails at SS and TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - view 20.0 ps pessimistic on ``rc1_req_valid`` hold at SS
     - ``d1f4d20``
   * - 03:52, 03:59
     - ``handoff_work`` (``make handoff-check-cases`` and ``handoff-check-lvs`` on the hand-off of ``release``)
     - both levels
     - LVS netlists against the final netlists, pass; the five bad LVS netlists fail as they should, ``lef_pin_moved`` changes nothing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,326 and 54,795 instances matched, 40,295 and 112,141 taps, decaps and fillers on the supplies alone
     - ``0013ee7``
   * - 04:04
     - ``handoff_new`` (``make handoff`` in the checkout of ``release``, its layouts and sign-off extraction)
     - both levels
     - hand-off, views timing each gate input alone, the slice's views from its sign-off extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every check passes, each level's Liberty within 1.2 ps setup and 0.8 ps hold of its routed netlist at SS, TT and FF (the top's view had read 20.0 ps pessimistic hold)
     - ``df57a43``
   * - 04:05
     - ``placed/top-reports``, ``placed/wire_calibration``
     - top, ``release`` layout
     - placed, repaired in memory, re-timed with the routed top's long-net wire values
     - +32.7 predicted (placed -159.1, repaired +44.9)
     - 0
     - +3.1
     - 30 gcells
     - n/a
     - sign-off +55.9, 23.2 ps above the prediction, against an aim of 20 ps
     - ``fb0477c``
   * - 04:12
     - ``ci-after-2dbz``, against ``ci-before-YFJR`` (03:48, ``db9f8cf``)
     - both levels
     - make ci in a fresh clone on 8 cores, 13 steps, the top's function step beside the others
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 passed, 0 failed in 835 s, against 1,313 s with every step in turn on 8 threads. Before and after, in seconds: top function 863 and 830 (beside, 6 threads), slice function 279 and 215, slice early check 71 and 136, top early check 47 and 106, slice placement 31 and 31, the other eight steps 22 and 27 (2 threads after)
     - ``24a0472``
   * - 04:16
     - ``handoff_new_work/cases`` (``make handoff-check-cases``)
     - both levels
     - bad inputs of every hand-off check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - all 12 cases fail as they should, ``liberty_joint_inputs`` by 20.0 ps on ``rc1_req_valid``
     - ``51a4572``
   * - 05:16
     - ``throughput_sweep``, ``throughput_cases``, ``sig_bench``
     - top with eight slices
     - bench, throughput after core resets and full completion FIFOs; bench check PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.469 and 3.452 lookups a cycle against a floor of 3.35, every copy with three completion credits fails
     - ``cc99e6d``
   * - 05:17
     - ``final`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout)
     - both levels
     - GDS, sign-off, own checks, hand-off; exit status 0
     - +73.7 (e) slice, +55.9 top, +66.6 flat
     - 0.0
     - +7.9 slice, +8.4 top, +8.3 flat
     - n/a
     - 0
     - SIGNOFF PASS at both levels, same DEFs as ``release``, hand-off of 39 files with every check passing
     - ``2d8e9a4``
   * - 05:20
     - ``ci-final``
     - both levels
     - make ci in a fresh clone on 6 cores beside the final run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 passed, 0 failed in 868 s, the top's function step 865 s beside the others
     - ``2d8e9a4``
   * - 05:49
     - ``release/filter_slice`` of ``final``
     - slice
     - ``signoff run --release``
     - +73.7 (e)
     - 0.0
     - +7.9
     - n/a
     - 0
     - SIGNOFF PASS, 29 checks, figures equal to the record
     - ``2d8e9a4``
   * - 06:35
     - ``release/snoop_filter`` of ``final``
     - top
     - ``signoff run --release``
     - +55.9
     - 0.0
     - +8.4
     - n/a
     - 0
     - SIGNOFF PASS, 30 checks, figures equal to the record
     - ``2d8e9a4``
   * - 07:33
     - ``ci-head``
     - both levels
     - make ci in a fresh clone on 8 cores
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 passed, 0 failed in 896 s, the top's function step 892 s beside the others
     - ``57ca05e``
   * - 11:10
     - ``release_1_0`` (``make release-1.0``)
     - both levels, release 1.0 from ``2d8e9a4``
     - routed, final DEFs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice DEF 6c9de944, top DEF 01af5e12, both equal to run ``final``'s
     - ``f6f0d46``
   * - 11:27
     - ``filter_slice/flow`` ECO, first round
     - slice ECO
     - routed (flow's final report)
     - -171.0 (e)
     - n/a
     - n/a
     - n/a
     - 0
     - new flops on a gated clock leaf, a 44-load net without a buffer
     - not taken up
   * - 11:31
     - ``signoff_dev/slice_frozen``
     - slice ECO, second round
     - sign-off frozen, structure, placement
     - +51.1 (e) in the flow
     - 0
     - +8.3 in the flow
     - n/a
     - 0
     - frozen placement fails: nine 1.0 cells moved one site by hold repair
     - ``bee32d9``
   * - 11:36
     - ``signoff/filter_slice``, ECO third round
     - slice ECO
     - sign-off, every check
     - +68.3 (e)
     - 0
     - +8.1
     - n/a
     - 0
     - 29 pass, electrical fails: HB1xp67 delay cell at 0.322 ns slew
     - ``7dea0ca``
   * - 12:07
     - ``mf7_poppy``
     - top with slices
     - simulation, the twelve runs in the simulator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 pass, worst wait of a done miss entry 216 cycles against the bound of 531
     - ``ecebc74``
   * - 12:18
     - ``signoff/filter_slice``, ECO after the slew fix
     - slice ECO
     - sign-off, every check
     - +67.6 (e)
     - 0
     - +7.3
     - n/a
     - 0
     - SIGNOFF PASS, 30 checks; 216 cells added, 0 removed, 0 moved
     - ``7dea0ca``
   * - 12:30
     - ``mutant_cases``, ``mutant_proofs``
     - both levels
     - bench cases and proofs for the surviving mutants at ``8d359fa``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 mutants fail their runs, 3 proved unable to reach the ports, 1 listed as a miss; all 12 bench runs pass; mutant check passes with 3 survivors
     - ``2ae6753``
   * - 12:36
     - ``throughput_cases``
     - top with slices
     - simulation, throughput run on five copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged passes (3.469 and 3.452), the three short-credit copies fail on the credit assertions, the stall check fails its copy
     - ``25bb882``
   * - 12:38
     - ``signoff_dev/top_early``
     - top, 1.0 layout with the ECO'd slice's views
     - sign-off, some checks
     - pass
     - 0
     - pass
     - n/a
     - n/a
     - frozen refused: its start is the final layout itself
     - ``a6dfdd0``
   * - 12:44
     - ``update_guard_cases``
     - top with slices
     - simulation, misspath on eight copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged passes at 216 cycles, release 1.0's RTL fails at 2,503 cycles over the bound of 531, five guard faults and a lowered bound fail
     - ``ecebc74``
   * - 12:46
     - ``mf7_bench``, ``synth_check``
     - top with slices, both levels
     - simulation, the twelve runs in Verilator; synthesis with and without the credit assertions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 pass, bench_max_cycles 37,603; identical netlists
     - ``ecebc74``
   * - 12:50
     - ``mf7_probe``
     - top with slices
     - simulation, probe copy and one more guard fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - longest done-to-close wait 104 write slots in misspath, about one update start every other held slot; the age counted every cycle passes misspath
     - not taken up
   * - 13:03
     - ``signoff/snoop_filter`` (stopped at 14:02)
     - top
     - sign-off, every check but DRC, IR and the last
     - pass (42 slack items)
     - 0
     - pass
     - n/a
     - n/a
     - gate-level runs fail on the RTL credit assertion of the slices, from random starts
     - ``bb87cf1``
   * - 13:05
     - ``mf7_function``
     - top with eight slices
     - sign-off function checks (design, bench, coverage)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SIGNOFF PARTIAL, every check that ran passing; lines 99.89%, branches 99.76%, bench_max_cycles 37,603
     - ``ecebc74``
   * - 13:49
     - ``equiv_eco`` trials
     - slice ECO
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - exit 2 with the patch's flop names (three settings); exit 0 with the new synthesis's names
     - ``633a159``
   * - 14:03
     - ``filter_slice/flow`` ECO, fifth round
     - slice ECO
     - routed; ``make check-floorplan``, ``make scan-shift``
     - +49.2 (e) in the flow
     - 0
     - n/a
     - n/a
     - 0
     - scan enable tree's widest net 32 loads (was 45); four chains shift intact
     - ``84f8a9a``
   * - 14:06
     - ``equiv_eco``, ``equiv_base``
     - slice
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ECO'd slice EQUIVALENT to the new RTL (exit 0); release 1.0's slice NOT-EQUIVALENT (exit 1)
     - ``a470643``
   * - 14:09
     - ``credit_check``
     - top with slices
     - simulation with the bound credit checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass; the three short-credit copies fail the checks, the stall copy fails
     - ``bb87cf1``
   * - 14:39
     - ``r11`` (``make signoff THREADS=8``, clean clone of ``c078464``)
     - both levels
     - sign-off, own checks, hand-off
     - +66.4 (e) slice, +56.5 top
     - 0
     - +7.9 slice, +8.4 top
     - n/a
     - 0
     - SIGNOFF PASS at both levels (30 and 30 checks), every own check passes; the hand-off's top equivalence ran without hints, exit status 2
     - ``8e31028``
   * - 15:23
     - ``signoff/filter_slice`` (``--record``, working checkout)
     - slice, ECO'd
     - sign-off
     - +66.4 (e)
     - 0
     - +7.9
     - n/a
     - 0
     - SIGNOFF PASS (29 checks); the slice's rows of ``runs/signoff.csv`` renewed
     - ``ee92f60``
   * - 17:26
     - ``signoff/snoop_filter`` (``--record``, working checkout)
     - top
     - sign-off
     - +56.5
     - 0
     - +8.4
     - n/a
     - 0
     - levels failed (the slice's run there was its ``--record`` run), no slice power counted (12.4 mW); rows discarded
     - ``8e31028``
   * - 17:34
     - ``release/filter_slice`` (``--release``, working checkout)
     - slice, ECO'd
     - sign-off
     - +66.4 (e)
     - 0
     - +7.9
     - n/a
     - 0
     - SIGNOFF PASS (30 checks) against the renewed slice rows
     - ``8e31028``
   * - 18:10
     - ``r11`` (``make handoff`` again at ``d66a192``)
     - both levels
     - hand-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - exit status 0, 39 files, both equivalence checks exit 0
     - ``5b46cf0``
   * - 18:52
     - ``record/snoop_filter`` (``--record`` in ``r11``'s checkout at ``d66a192``)
     - top
     - sign-off
     - +56.5
     - 0
     - +8.4
     - n/a
     - 0
     - SIGNOFF PASS (29 checks), levels passed on ``r11``'s slice run; the top's rows renewed (power 249.2 mW); ended 21:30
     - ``08e33cc``
   * - 18:58
     - ``explore`` (a throw-away copy of the bench that counts cycles with ``hold``)
     - top with slices
     - simulation, twelve runs on the design and on the mutant ``snap_any`` stuck at 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run passes on both; ``workload`` holds 0 cycles on the design and 14 to 34 a slice on the mutant, no figure changes
     - ``3ed77cb``
   * - 19:03
     - ``update_guard_cases``, again
     - top with slices
     - simulation, ``misspath`` on each guard fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - patches written again for the registered ``hold``; the same lines as before (unchanged 216 cycles, release 1.0 fails at cycle 2930)
     - ``ab324d1``
   * - 19:03
     - ``r12`` (``make signoff THREADS=8``, clean clone of ``e2eb698``)
     - both levels
     - sign-off, own checks, hand-off
     - +66.4 (e) slice, +56.5 top
     - 0
     - +7.9 slice, +8.4 top
     - n/a
     - 0
     - SIGNOFF PASS at both levels (30 and 30 checks), every own check and hand-off check passes, exit status 0, 224 min; DEFs and views as in ``r11``
     - ``4731459``
   * - 19:20
     - ``guard_check`` (``tests/cases/update_guard/run_checks.sh``)
     - top with slices
     - simulation with the bound update guard checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass; the mutant ``snap_any`` stuck at 0 and ``hold_at_once`` fail ``workload``, ``hold_kept_while_done`` fails ``misspath``
     - ``934d6f0``
   * - 21:30
     - ``release/snoop_filter`` (``--release`` in ``r11``'s checkout at ``08e33cc``)
     - top
     - sign-off
     - +56.5
     - 0
     - +8.4
     - n/a
     - 0
     - SIGNOFF PASS (30 checks), record 20 of 20 items against the renewed rows; ended 23:58
     - ``4731459``
   * - 22:48
     - ``release/filter_slice`` (``--release`` in ``r11``'s checkout at ``08e33cc``)
     - slice, ECO'd
     - sign-off
     - +66.4 (e)
     - 0
     - +7.9
     - n/a
     - 0
     - SIGNOFF PASS (30 checks), record 19 of 19 items; ended 00:02 on 2026-12-22
     - ``4731459``
   * - 22:48
     - ``ci12`` (``.ci/run`` in a fresh clone of ``08e33cc``, ``CI_CORES=5``)
     - both levels
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 2,055 s beside the two release runs
     - ``4731459``

   * - 02:08
     - ``release_1_1`` (``make release-1.1 THREADS=8``)
     - both levels, release 1.1
     - final DEFs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice DEF 5f799843 and top DEF 01af5e12, both equal to ``r12``'s; 1.0's rebuild reused
     - ``4763faf``
   * - 02:14
     - ``gap/r12_1052`` (``make gap``)
     - both levels and flat, ``r12``'s layouts at 1.052 ns
     - routed
     - -60.2 slice, -65.7 top, -60.2 flat
     - -6,411, -5,503, -55,635
     - n/a
     - n/a
     - n/a
     - 273, 331 and 2,421 failing endpoints by path class
     - ``a030136``
   * - 02:20
     - ``slice_a1``
     - slice at 1.052 ns
     - routed
     - +45.4 (layout), +59.2 (e) sign-off slack item
     - 0
     - +7.2
     - n/a
     - 0
     - placed -21.2 with ideal clocks; a leaf of 46 scan enable pins
     - ``08cc90b``
   * - 02:27
     - ``top_a1``
     - top
     - clock tree
     - -126.8
     - -10,139
     - +1.9
     - n/a
     - n/a
     - root port inputs to the entry clock gates
     - ``5c3c7ec``
   * - 02:35
     - ``top_a2``
     - top, entries with load enables
     - clock tree
     - -106.3
     - -43,021
     - +7.8
     - n/a
     - n/a
     - root port 3's inputs 250 um from its FIFO
     - ``5c3c7ec``
   * - 02:36
     - ``top_a3``
     - top, root port pins in the middle
     - clock tree
     - -45.1
     - -197
     - +8.1
     - n/a
     - n/a
     - east slices' scan chains
     - ``d9a5f07``
   * - 02:38
     - ``top_a4``
     - top, east scan pins
     - routed
     - -6.5 sign-off (+1.1 at the tree)
     - -13.2
     - +9.5
     - n/a
     - 0
     - five root port inputs behind six hold buffers
     - ``163b4aa``
   * - 02:58
     - ``top_a5``
     - top, no repair after global routing
     - routed
     - +21.9 sign-off
     - 0
     - -9.8 (227 endpoints)
     - n/a
     - 0
     - hold at the root port inputs
     - ``163b4aa``
   * - 03:03
     - ``top_a6``
     - top, hold margin 22 ps
     - routed
     - +22.0 sign-off
     - 0
     - -9.2
     - n/a
     - 0
     - 4,311 hold buffers, inputs unchanged
     - ``163b4aa``
   * - 03:09
     - ``top_a7``
     - top, input hold margin 35 ps
     - routed
     - +22.9 sign-off
     - 0
     - +3.5
     - n/a
     - 0
     - slack item PASS
     - ``163b4aa``
   * - 03:28
     - ``slice_a2``
     - slice, scan enable tree kept
     - routed
     - +56.9 (layout)
     - 0
     - +9.5
     - n/a
     - 0
     - widest enable leaf 32
     - ``2046336``
   * - 03:36
     - ``top_a8``
     - top with ``slice_a2``'s views
     - routed
     - +33.6 sign-off
     - 0
     - +3.6
     - n/a
     - 0
     - slack item PASS
     - ``2046336``
   * - 03:47
     - ``ci20`` (``.ci/run``, fresh clone of ``2046336``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,642 s beside sign-off runs
     - ``2046336``
   * - 04:05
     - ``signoff/filter_slice`` (``--record``, 10 threads)
     - slice
     - sign-off
     - +63.9 (e)
     - 0
     - +9.2
     - n/a
     - 0
     - SIGNOFF PASS, 28 checks; earlier runs failed on the 700 ps port budget and the power workload's form
     - ``e9fd24e``
   * - 04:32
     - ``signoff/snoop_filter`` (``--record``, 12 threads)
     - top
     - sign-off
     - +33.6
     - 0
     - +3.6
     - n/a
     - 0
     - SIGNOFF PASS, 29 checks; flat +21.6 / +3.6 ps
     - ``e9fd24e``

   * - 23:30
     - ``tp/base``, ``tp/A``, ``tp/P`` (bench in Verilator, scratch)
     - top bench
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload with walks from one slice: 3.46 to 3.48 on 2.0's RTL, 3.999 to 4.000 with the completion FIFO sending every cycle; read slot probe (``runs/aligned_walks.rst``)
     - ``f96fb2c``
   * - 23:37
     - ``build`` (working build, ``make signoff`` with ``--record``)
     - both
     - sign-off
     - +44.1 (e), +18.4
     - 0
     - +5.5, +4.8
     - n/a
     - 0
     - slice SIGNOFF FAIL on its design item (15 bench runs, at most 12), top FAIL on levels only; exception report and hand-off Liberty check failed on the new reset paths
     - ``5e95bfa``, ``09a04fa``, ``73b158e``
   * - 00:05
     - ``tp/D8``, ``tp/T6`` (bench in Verilator, scratch)
     - top bench
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - completion FIFOs of 8 in the slice or 6 at the top: every window 3.9993 or more; not taken (update bound)
     - ``966fd80``
   * - 00:14
     - ``r24`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``1727a31``)
     - both
     - sign-off
     - +44.1 (e), +18.4
     - 0
     - +5.5, +4.8
     - n/a
     - 0
     - SIGNOFF PASS 28 and 29 checks; flat +17.6 / +4.8 ps; stopped at 02:11 after the exception report failed
     - ``09a04fa``
   * - 02:11
     - ``r25`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``73b158e``)
     - both
     - sign-off
     - +44.1 (e), +18.4
     - 0
     - +5.5, +4.8
     - n/a
     - 0
     - SIGNOFF PASS 28 and 29 checks, own checks and hand-off pass, exit status 0, 02:11 to 04:02; DEFs as ``r24``'s
     - ``0248854``
   * - 02:12
     - ``ci24`` (``.ci/run``, fresh clone of ``73b158e``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,324 s beside ``r25``
     - ``73b158e``
   * - 04:55
     - ``tp28/old``, ``tp28/v1`` to ``tp28/v8c``, ``tp28/wc``, ``tp28/cc`` (bench in Verilator, scratch, 2026-12-23)
     - top bench
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ten random streams of the all-slices windows, seeds 1 to 4 at both periods: 3.9717 to 4.0006 on 2.0.1's RTL (21 windows below 3.999), 3.9995 to 4.0004 with a head for each root port (2 idle read slots in 320 windows); credits in arrival order or every result 0 behind every older result 1: 3 to 6 idle read slots a run; one shared word offered in turn: 3.358 without fabric snoops (``runs/cpl_heads.rst``)
     - ``cc09609``, ``3c8d740``
   * - 06:18
     - ``r26`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``3c8d740``)
     - both
     - sign-off
     - +54.9 (e), -13.9
     - n/a
     - +7.4, -8.6
     - n/a
     - n/a
     - slice SIGNOFF PASS 28 checks; top FAIL on its slack item (11 setup, 29 hold endpoints), 43,467 cells at synthesis; stopped in the own checks
     - ``3d70935``
   * - 06:25
     - ``tp28/msr``, ``tp28/msrold`` (bench in Verilator, scratch)
     - top bench
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - miss path over 40 random streams: 0.9979 to 1.0000 on 2.0.1's RTL, 0.9982 to 1.0000 on 2.0.2's (``runs/misspath_streams.rst``)
     - documents
   * - 07:00
     - ``w27``, ``w27c``, ``w27d`` (top laid out on ``r26``'s slice, sign-off slack item only)
     - top
     - routing
     - +10.0, +0.3, +25.3
     - n/a
     - -0.2, -3.1, +5.2
     - n/a
     - n/a
     - rows at ``3d70935``; heads through a slot mux; rows with the scan inputs' hold margin (``runs/cpl_heads.rst``); a setup margin of 20 ps left the repair at -34 ps
     - ``ff772e1``
   * - 07:34
     - ``r27`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``ff772e1``)
     - both
     - sign-off
     - +54.9 (e), +25.3
     - 0
     - +7.4, +5.2
     - n/a
     - 0
     - SIGNOFF PASS 28 and 29 checks; flat +25.3 / +5.2 ps; own checks pass but the credit check (case ``held_before_fill`` did not apply); hand-off 39 files; exit status 2, 07:34 to 09:20; the top's stage 2 to 5 files were later written over by a picture target's rebuild (``runs/signoff_2_0_2.rst``)
     - ``21f29d6``, ``a9438e4``
   * - 07:35
     - ``ci27`` (``.ci/run``, fresh clone of ``ff772e1``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,470 s beside ``r27``
     - ``ff772e1``
   * - 15:25
     - ``cplage-scratch/clean``, ``mut_oldtb``, ``mut_new``, ``clean_new``, ``chk_new``, ``guard_new`` (bench in Verilator, scratch)
     - top bench
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 6's ``older_q[1]`` stuck at 1 in ``next_slot``, forced in every port's copy, passes the old bench's twelve runs and fails the order run with the completion FIFO age phase (the sign-off's mutant is one port's copy and survived that phase in ``r29``); 224 age-bit faults of ``next_slot`` fail it in the simulator, 9 checked in Verilator; clean RTL passes all twelve runs, order run 8,472 to 10,965 cycles, about 0.38 s more here (about 0.25 s at ``r27``'s speed) (``runs/cpl_age_test.rst``)
     - ``02fdd80``
   * - 15:29
     - ``mutant_proofs`` (``tests/cases/mutants/run_proofs.sh``, output outside the checkout)
     - slice
     - induction proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``unsent[40]`` held at 1 after reset (``r27``'s slice survivor) proved unable to reach the ports, both its controls not proved; every row as expected, 46 s, exit 0 (``runs/mutants_1_1.rst``)
     - ``d64eed4``
   * - before 16:25
     - ``w28`` (copy of ``r27``'s build, slice six rows taller, ``THREADS=8``)
     - both
     - sign-off
     - +34.6, +10.7
     - 0
     - +8.3, +4.7
     - n/a
     - 0
     - trial of the taller slice: 52.2% placed, 53.9% routed (30,248 cells); SIGNOFF PASS at both levels; top drop 1.49% (``runs/slice_outline_2_0_2.rst``)
     - ``2a96386``
   * - 16:25
     - ``r28`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``92fc792``)
     - both
     - own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SIGNOFF PASS at both levels, flat +18.2 / +6.2 ps; stopped with the machine during its own checks, and its build and log were lost, so no figure of it is used
     - none
   * - 18:01
     - ``r29`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``9954abc``)
     - both
     - sign-off
     - +34.6, +5.5
     - 0
     - +8.3, +6.2
     - 251 (top)
     - 0
     - SIGNOFF PASS 28 and 29 checks; flat +18.2 / +6.2 ps; every own check and the hand-off pass (39 files), exit status 0, 18:01 to 20:01; slice 53.9% (14,193 um2 die); the top's mutant ``older_q[1]`` of slice 6 survives the order run's age phase (``runs/signoff_2_0_2.rst``, ``runs/cpl_age_test.rst``)
     - ``e1a09a0``
   * - 18:31
     - ``ci29`` (``.ci/run``, fresh clone of ``9954abc``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,602 s beside ``r29``
     - ``9954abc``
   * - 19:12
     - ``integ29-scratch/ports``, ``integ29-scratch/slice`` (timing of ``r29``'s sign-off databases and extraction, scratch)
     - both
     - timing
     - +5.5, +34.6
     - n/a
     - n/a
     - n/a
     - n/a
     - port slack by interface and the slice's worst path through a macro (+73.1, e) for the integration manual; the scripts reproduce the sign-off's figures
     - ``10a0e06``
   * - 20:07
     - ``cplage2-scratch`` (``b_old_fault``, ``b_new_fault``, ``b_mut_new``, ``bench_top``, ``bench_slice``; bench in Verilator and the simulator, scratch)
     - top bench
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the survivor is one port's copy of ``next_slot`` (port 3, slice 6); the sign-off's mutated netlist with the new bench fails the order run (tag 0 completions) and passes without the mutant; 896 one-port faults of ``next_slot``: 552 pass the old phase, none the new; order run 10,965 to 15,710 cycles, about 0.46 s more (``runs/cpl_age_test.rst``)
     - ``b86bcbe``
   * - 21:51
     - ``f30`` (``signoff run --only lock,design,bench,coverage,mutants,gatesim`` at both levels, clean clone of ``60ae73f`` on a copy of ``r29``'s build; ``make credit-check guard-check``)
     - both
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every group passed at both levels (SIGNOFF PARTIAL); top mutants 96.7% and 95.0%, the slice 6 survivor caught by the order run; slice 90.0% and 95.0%; bench 51.0 s and 51.8 s on a loaded machine; credit and guard checks pass, every faulty copy failing as it should (``runs/signoff_2_0_2.rst``)
     - ``60ae73f``
   * - 21:52
     - ``ci30`` (``.ci/run``, fresh clone of ``60ae73f``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,648 s beside ``f30``
     - ``60ae73f``
   * - 23:45
     - ``base`` to ``base5``, ``b5a``, ``b5b``, ``b5s``, ``b5t``, ``probe5`` (bench in Verilator with random windows without fabric snoops, scratch)
     - top
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 2.0.2's RTL: 960 windows with the misses in sets 16 to 199 read 4.0000; with the misses in any set 55 of 60 read below 4 (lowest 3.9901), and the read slot probe found the misses' slice stopped for completion room while the others had no request (``runs/cpl_pairs.rst``)
     - none
   * - 00:26
     - ``stay1``, ``stay2`` (the same with two grants in a row, scratch)
     - top
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 144 windows, lowest 3.9995, 12 idle read slots (815 in the 60 windows of ``probe5``); all twelve bench runs pass, latency 10 cycles, longest done miss wait 215 cycles
     - ``665f3b6``
   * - 00:50
     - ``told``, ``tnew`` (the workload run with eight random windows over 48 sets, scratch)
     - top
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 2.0.2's RTL fails at 1.052 ns (3.9929) and 1.176 ns (3.9949); the fix passes (lowest 3.9999 and 3.9995)
     - ``8ed0794``
   * - 00:52
     - ``r33a`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``8ed0794`` on a copy of ``r29``'s build)
     - both
     - sign-off, stopped
     - +34.6, +11.8
     - 0
     - +8.3, +4.5
     - 35 (top)
     - 0
     - slice SIGNOFF PASS (28 checks), its layout rebuilt to the same final DEF because the copied build's settings stamp named the old folder; the top's sign-off passed every group up to gatesim and was stopped for the bench change ``e0aafb1``
     - ``e0aafb1``
   * - 00:58
     - ``quiet_streams`` (bench with the read slot probe, release 2.0.2 and the fix, seeds 1 to 13 at both periods, scratch)
     - top
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 204 random windows without fabric snoops: 2.0.2 3.9817 to 4.0000, 2,413 idle read slots, 23 of 26 runs failing; the fix 3.9995 to 4.0000, 16 idle, none failing; 320 all-slices windows 2 idle and 0 idle (``runs/cpl_pairs.rst``)
     - none
   * - 01:11
     - ``ci33`` (``.ci/run``, fresh clone of ``8ed0794``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,760 s beside ``r33a``; the top's mutant check left slice 4's second-entry flag for root port 3 stuck at 0 alive (93.3%)
     - ``e0aafb1``
   * - 01:55
     - ``m1``, ``m2`` (the order run with the pair round on two faulty copies, scratch)
     - top
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the flag of slice 4 for port 3 stuck at 0 and an arbiter that may stay twice in a row both fail the pair round; the fixed RTL passes
     - ``e0aafb1``
   * - 02:14
     - ``r33`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of ``e0aafb1`` on ``r33a``'s build)
     - both
     - sign-off
     - +34.6, +11.8
     - 0
     - +8.3, +4.5
     - 35 (top)
     - 0
     - SIGNOFF PASS 28 and 29 checks; flat +15.1 / +4.5 ps; every own check and the hand-off pass (39 files), make ended without an error line (exit status not recorded), 02:14 to 04:20; top DEF ``1ded476d``, slice DEF as in ``r29``; -27.2 ps at the top's clock tree stage; the top's mutant check left bit 1 of stream 35's send count stuck at 1 alive (93.3%) (``runs/signoff_2_0_3.rst``)
     - ``018b738``
   * - 02:19
     - ``ci34`` (``.ci/run``, fresh clone of ``e0aafb1``, ``CI_CORES=5``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,665 s beside ``r33``; the slice 4 flag is caught by the order run, and bit 1 of stream 35's send count stuck at 1 survives (93.3%)
     - ``e18502e``
   * - 02:55
     - ``m3`` (the order run on a copy with stream 35's send count bit 1 stuck at 1, scratch)
     - top
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the copy fails the stream sweep with the two added writes, the clean RTL passes; order run 16,298 to 22,076 cycles
     - ``e18502e``
   * - 02:56
     - ``f34`` (``signoff run --only lock,design,bench,coverage,mutants,gatesim`` at both levels, clean clone of ``e18502e`` on ``r33``'s build; ``make credit-check guard-check`` in a build of its own)
     - both
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every group passed at both levels (SIGNOFF PARTIAL); top mutants 96.7% and 95.0%, stream 35's count caught by the order run; slice 90.0% and 95.0%; bench 63 s and 64 s on a loaded machine; credit and guard checks pass, all nine faulty copies failing as they should (``runs/signoff_2_0_3.rst``)
     - ``e18502e``
   * - 04:29
     - ``ci35`` (``.ci/run``, fresh clone of ``4038613``, ``CI_CORES=8``)
     - CI
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps passed in 1,226 s on an otherwise idle machine; top mutants 96.7% and 95.0%
     - ``4038613``

The records:

- ``slice_placement.rst``, the first slice placement and its outline
- ``top_placement.rst``, the first top placement and the boundary registers
- ``table_depth.rst``, the pending-table depth at the first synthesis
- ``reset_crossings.rst``, the crossings probe on the synthesized top
- ``completion_fifo.rst``, the workload throughput trace
- ``protocol_models.rst``, the model counterexamples that changed the interface
- ``slice_routed.rst``, the routed slice and its sign-off runs
- ``top_routed.rst``, the routed top and its sign-off runs
- ``timing_exceptions.rst``, the endpoints that each timing exception takes
- ``throughput.rst``, the workload window over all slices and the completion FIFO beside each slice
- ``top_ir.rst``, the top's static IR drop and its grid
- ``handoff.rst``, the hand-off views of both levels and their checks
- ``closure.rst``, the closure layouts, the final run in a clean checkout and the release runs
- ``mf7_bound.rst``, the update guard's bound on a done miss entry's wait in the testbench, the guard's faults and the completion credit assertions
- ``mutants_1_1.rst``, the survivors of the sign-off's mutant check at ``8d359fa``, their bench cases and proofs, and the proof for the pending table's survivor of release 2.0.2
- ``eco_1_1.rst``, release 1.1's ECO on the routed 1.0 slice, its rounds, equivalence and results
- ``speed_2_0.rst``, the 950 MHz grade: release 1.1's gap by path class, the attempts that closed it, release 2.0 against 1.1
- ``reset_ports.rst``, the register access across a core reset and the ready outputs at the reset edge, their tests and repairs
- ``err_inject.rst``, ERR_INJECT cleared by answered fabric snoops, its test and repair
- ``aligned_walks.rst``, the lookup rate with aligned walks, the completion FIFO repair and the workload's new windows
- ``interface_statements.rst``, three statements of the interface document read against the RTL
- ``cpl_heads.rst``, the completion FIFO's head for each root port, the orders kept for the I/O cache, the workload's random streams and the layouts of release 2.0.2
- ``misspath_streams.rst``, the miss path over random streams
- ``signoff_2_0_2.rst``, report excerpts of release 2.0.2's clean run and of the function checks of the later bench change
- ``cpl_age_test.rst``, the completion FIFO's age order in the bench, the survivor in slice 6 and the scratch mutants
- ``slice_outline_2_0_2.rst``, the slice six rows taller for release 2.0.2's completion field, and the top's outline
- ``cpl_pairs.rst``, two grants in a row at the completion ports, the random windows without fabric snoops, the pair round and the stream sweep's added writes
- ``signoff_2_0_3.rst``, report excerpts of release 2.0.3's clean run and of the function checks of the later bench change

The final run ``release`` is the first in which both levels end SIGNOFF
PASS. ``runs/signoff.csv`` holds the figures that it wrote with
``--record`` (commit ``1b46dad``), against which the release runs and every
later run are compared.
