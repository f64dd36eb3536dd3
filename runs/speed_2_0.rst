Speed grade 950 MHz (release 2.0)
=================================

Release 2.0 adds the 950 MHz grade: ``core_clk`` at 1.052 ns at SS, 0.63 V,
100 C, with every other target of release 1.1 kept (specification, section
Clocks, resets and test). One layout serves both grades. This record holds
the gap of release 1.1 at the new period, the attempts that closed it, and
the comparison of release 2.0 with release 1.1.

The gap before any change
-------------------------

Run ``gap_r12``: release 1.1's routed layouts (run ``r12``: the sign-off
netlists and sign-off extractions of both levels and the slice's views from
its sign-off extraction) timed at 1.052 ns at SS with every other
constraint unchanged, for the slice alone, the top with the slice's views,
and flat over both levels (``make gap GAP_BUILD=<r12's build> GAP_SLACK=1000``,
``scripts/gap_report.tcl`` with the classes of ``scripts/gap_classes.tsv``;
31 s on 2 threads a session). The slice's port budget was taken at the
re-derived 631 ps (below); with release 1.1's 700 ps its inputs miss by
20.6 ps (9 endpoints, ``req_valid`` to the request register's enable).

Classes of the slice (alone, 273 failing endpoints, WNS -60.2 ps, TNS
-6,410.9 ps):

.. list-table::
   :header-rows: 1

   * - class
     - WNS ps
     - TNS ps
     - failing
     - worst path
   * - SRAM read to compare and decision
     - -46.8
     - -406.6
     - 13
     - presence macro 2 ``rd_out[41]`` to ``u_compare.r_hit``
   * - decision to SRAM port and update
     - -60.2
     - -3,019.6
     - 94
     - ``u_decide.dec_macro[1]`` to ``u_array.pin_addr[9]`` (22 cells, mostly RVT)
   * - SRAM port to registered read
     - -25.3
     - -55.7
     - 4
     - ``u_array.pin_addr[9]`` to ``u_array.u_s4.q[31]`` (the same-set bypass)
   * - pending table to the slice outputs
     - -57.7
     - -924.5
     - 37
     - ``u_pending.open[11]`` to the snoop output register ``snp_data[43]``
   * - pending table to lookup queues
     - -42.4
     - -412.0
     - 12
     - ``u_pending.open[9]`` to ``u_req_queue.state[22]``
   * - pending table itself
     - -51.4
     - -602.5
     - 54
     - ``u_pending.open[19]`` to an entry's clock gate enable
   * - output FIFOs to the slice outputs
     - -43.9
     - -987.4
     - 49
     - ``u_binv_fifo.read_ptr[3]`` to ``binv_data[53]``
   * - slice inputs
     - +48.4
     - 0
     - 0
     - ``req_valid`` to ``req_data_q[14]``'s enable
   * - slice outputs
     - +98.0
     - 0
     - 0
     - ``snp_data[3]`` to its port
   * - registered read to compare and decision
     - +755.9 (scan input only)
     - 0
     - 0
     - none failing
   * - compare and decision (other starts)
     - +0.6
     - 0
     - 0
     - ``u_pending.open[10]`` to ``u_compare.r_free_victim``
   * - other slice paths
     - -2.5
     - -2.5
     - 1
     - ``u_guard.snap[18]`` to ``u_guard.hold``

Classes of the top (with the slice's views, 331 failing endpoints, WNS
-65.7 ps, TNS -5,503.0 ps):

.. list-table::
   :header-rows: 1

   * - class
     - WNS ps
     - TNS ps
     - failing
     - worst path
   * - I/O ports
     - -65.7
     - -2,223.4
     - 79
     - ``rc1_req_data[6]`` to a root port entry's ``entry_target_q[0]``
   * - root ports to the memory port
     - -57.2
     - -1,002.5
     - 61
     - root port 1 ``rd_q[1]`` to ``u_mem_port.fab_mem_data[3]`` (26 cells)
   * - ordering tracker
     - -44.5
     - -275.2
     - 15
     - root port 0 ``sent_stream_q[2]`` to ``u_order.stream_busy[30]`` (a chain of 8 full adders)
   * - root ports (other)
     - -42.9
     - -226.8
     - 14
     - an entry of root port 0 to root port 3's memory credit counter
   * - completion fan-in to the stream counters
     - -39.9
     - -94.5
     - 5
     - ``g_cpl[3].done_stream_q[1]`` to ``u_order.stream_busy[34]``
   * - crossbar
     - -29.3
     - -1,486.0
     - 139
     - root port 3 ``entry_q[47]`` to ``g_side[4].req_data[6]``
   * - completion fan-in (other)
     - -17.0
     - -194.6
     - 18
     - root port 1 ``rd_q[1]`` to a completion queue entry's clock gate enable
   * - register port
     - +37.5
     - 0
     - 0
     - ``u_slice4/perr_valid`` to ``u_reg_core.perr_count_q[4][7]``
   * - other top paths
     - +37.1
     - 0
     - 0
     - ``u_fabric_in.rd_q[3]`` to a fabric credit counter
   * - ``ioc_binv_ready`` (its own worst path)
     - +156.5
     - 0
     - 0
     - to the I/O cache port's clock gate enable (+173.3 flat)

Flat over both levels: 2,421 failing endpoints, WNS -60.2 ps, TNS
-55,635.4 ps; the classes have the same worst paths as at each level (each
slice path counts eight times); the I/O ports read -49.0 ps flat, where the
top's reading with the slice's views gives -65.7.

What the paths show:

- In the slice, every failing class is a logic cone built for 1.176 ns:
  release 1.1's slice was 5.4% LVT (release 1.0's layout), and its worst
  paths run through RVT gates and fanouts of 16 to 25 that were sized for
  the longer period. No class is a single long wire or a macro pin that
  placement left far away: the worst SRAM read path takes 46.8 ps too
  many through the compare tree after the macro's read.
- The root port input paths carry four hold buffers on each
  ``rc*_req_data`` input ahead of the logic (about 200 ps at SS). At FF
  the entry registers are clocked 48 ps after the port budget's reference
  register, so some hold delay is needed, but the sign-off reading keeps
  71.6 ps of hold slack on ``rc1_req_data[6]``: the layout's hold repair
  put in more than the routed clock needs.
- The ordering tracker's and the completion fan-in's worst paths end in
  ``u_order.stream_busy`` through a chain of eight full adders (about
  450 ps).
- The memory port's data register takes the four root ports' entries
  through the arbiter's grant in 26 cells.

Planned fixes, class by class:

.. list-table::
   :header-rows: 1

   * - class
     - planned fix
     - reason
   * - every slice class
     - synthesis and layout again at 1.052 ns with the same RTL and
       settings, LVT left to synthesis and repair; RTL only for a class
       that still misses at placement
     - the cones are RVT and sized for 1.176 ns; a placed slice at 1.052 ns
       tells within minutes whether sizing and LVT take them
   * - I/O ports (root port inputs)
     - the top laid out again at 1.052 ns; then the hold margin at the
       inputs judged from the routed clock (the repair's margin, or the
       root port registers' clock arrival against the reference)
     - the buffers are hold repair beyond need, not logic
   * - root ports to the memory port, root ports (other), crossbar
     - LVT and sizing by the layout's repair at 1.052 ns; the band's
       placement if a class stays long in wires
     - RVT-heavy cones of release 1.0's layout at 1.176 ns
   * - ordering tracker, completion fan-in to the stream counters
     - LVT and sizing first; if the adder chain stays, an RTL change of the
       stream count's update so that no carry chain sits between the
       sent and done counts and ``stream_busy``
     - a ripple chain of eight full adders
   * - ``ioc_binv_ready``, register port, other top paths
     - none
     - they meet 1.052 ns with 37 ps or more
   * - slice inputs
     - none; the budget derived again (631 ps outside, 60% as at 1.176 ns)
     - the longest inside path takes 338 ps of the 386 ps left

Attempts
--------

Each attempt was judged at the clock tree stage (placement parasitics,
propagated clocks), then routed when the slack was within a few
picoseconds. Figures at the clock tree stage are the layout's own after its
repair; the class tables are ``scripts/gap_report.tcl`` on the stage's
database (``GAP_ODB``). All runs with 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - at the clock tree stage
     - routed
   * - ``slice_a1``
     - slice
     - synthesis and layout at 1.052 ns, RTL and settings of release 1.1
       (synthesis slack -133.8 ps on unbuffered fanouts, placed -21.2 ps
       with ideal clocks)
     - +33.6 ps, hold +8.0 ps (FF)
     - +45.4 ps in the layout's extraction; +59.2 ps setup, +7.2 ps hold
       in the sign-off's timing (``extract/filter_slice``, slack item)
   * - ``top_a1``
     - top
     - synthesis and layout at 1.052 ns with the new slice's views, RTL
       and settings of release 1.1
     - -126.8 ps, TNS -10,139 ps; repair stopped early ("target out of
       reach"); 163 root port input endpoints, worst ``rc3_req_valid`` to
       an entry's clock gate enable
     - not routed
   * - ``top_a2``
     - top
     - root port entries load by an enable (RTL)
     - -106.3 ps, TNS -43,021 ps: the enable path now ends at plain flops,
       but root port 3's pins lie 250 um from its FIFO (five repeaters,
       about 250 ps)
     - not routed
   * - ``top_a3``
     - top
     - root port pins under the middle of the band, a quarter each
     - -45.1 ps, TNS -197 ps: 9 endpoints, six of them the scan chains of
       slices 6 and 7 to the west edge (-43.2 ps), three root port 3
       inputs (-2.6 ps)
     - not routed
   * - ``top_a4``
     - top
     - scan chains of slices 4 to 7 on the east edge
     - +1.1 ps, TNS 0, hold +8.0 ps
     - +12.6 ps in the layout's extraction, 0 DRC; sign-off timing
       (``check/snoop_filter``, slack item): setup -6.5 ps on five root
       port inputs, each behind five or six hold buffers, hold +9.5 ps
   * - ``top_a5``
     - top
     - no repair after global routing (``SKIP_INCREMENTAL_REPAIR``), whose
       estimate had the root port inputs 41 ps short of hold where
       sign-off read +97 ps, and whose 3,822 hold buffers cost them setup
     - +1.1 ps
     - sign-off: setup +21.9 ps, hold -9.8 ps at FF (227 root port input
       endpoints) and -5.4 ps at TT
   * - ``top_a6``
     - top
     - hold margin 22 ps for every path
     - +1.1 ps, 4,311 hold buffers
     - sign-off: setup +22.0 ps, hold -9.2 ps at FF on the same inputs;
       the repair had them at +22 ps
   * - ``top_a7``
     - top
     - margin 8 ps again, and 35 ps more hold margin at the data inputs in
       the repair after the clock tree: sign-off launches an input at its
       reference register's early clock, derated and without reconvergence
       credit, about 30 ps before the repair's view at FF
     - +1.0 ps, hold +8.0 ps, 1,459 hold buffers
     - sign-off: setup +22.9 ps, hold +3.5 ps
   * - ``slice_a2``
     - slice
     - the scan enable tree's buffers kept through the repairs (the routed
       slice of ``slice_a1`` had a leaf of 46 enable pins, against 32)
     - +34.7 ps, hold +9.5 ps (FF)
     - +56.9 ps, hold +9.5 ps in the layout's extraction
   * - ``top_a8``
     - top
     - ``top_a7``'s settings with ``slice_a2``'s views
     - +1.0 ps, hold +8.1 ps
     - +12.7 ps in the layout's extraction, 0 DRC; sign-off timing: setup
       +33.6 ps, hold +3.6 ps

The classes after
-----------------

``make gap`` on release 2.0's record runs at 1.052 ns (run
``gap/rec20_1052``): no class has a failing endpoint at either level or
flat. The tool reads the top's worst path at +21.6 ps where the sign-off
reads +33.6 ps (the same path class); both time the same netlist, extraction
and constraints, and the 12 ps between the two timers was not traced.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 at 1.052 ns (ps)
     - release 2.0 (ps)
   * - SRAM read to compare and decision
     - -46.8
     - +59.8
   * - decision to SRAM port and update
     - -60.2
     - +77.0
   * - SRAM port to registered read
     - -25.3
     - +114.7
   * - pending table to the slice outputs
     - -57.7
     - +88.9
   * - pending table to lookup queues
     - -42.4
     - +95.3
   * - pending table itself
     - -51.4
     - +106.8
   * - output FIFOs to the slice outputs
     - -43.9
     - +83.2
   * - slice inputs
     - +48.4
     - +90.0
   * - I/O ports (the top)
     - -65.7
     - +51.4
   * - ``ioc_binv_ready``
     - +156.5
     - +192.7
   * - root ports to the memory port
     - -57.2
     - +34.6
   * - root ports (other)
     - -42.9
     - +21.6
   * - ordering tracker
     - -44.5
     - +64.4
   * - completion fan-in to the stream counters
     - -39.9
     - +65.9
   * - completion fan-in (other)
     - -17.0
     - +37.6
   * - crossbar
     - -29.3
     - +33.9
   * - register port
     - +37.5
     - +145.1

Release 2.0 against release 1.1
-------------------------------

Release 2.0's figures are from its record runs in the working build (slice
``signoff/filter_slice``, 04:05 to 04:32, 10 threads; top
``signoff/snoop_filter``, 04:32 to 05:35, 12 threads, both ``--record``,
SIGNOFF PASS) and from the own checks on them (``make flat-timing``,
``make vt-report``); release 1.1's are from run ``r12``. Slack through the
SRAM macros is an estimate (typical-only views). Power is at TT with the
workload's activity at each release's own clock (1.052 and 1.176 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (850 MHz)
     - release 2.0 (950 MHz)
   * - setup slack, slice alone (SS)
     - +66.4 ps
     - +63.9 ps
   * - setup slack, top with the slice's views (SS)
     - +56.5 ps
     - +33.6 ps
   * - setup slack, flat over both levels (SS, functional)
     - +63.8 ps
     - +21.6 ps
   * - hold slack, slice / top / flat (FF)
     - +7.9 / +8.4 / +8.2 ps
     - +9.2 / +3.6 / +3.6 ps
   * - clock insertion, flat (SS)
     - 440.5 to 510.4 ps
     - 440.4 to 497.8 ps
   * - clock skew, flat (SS)
     - 70.0 ps
     - 57.5 ps
   * - LVT share of the final instances, slice / top
     - 5.3% (3,622 of 67,731) / 16.4% (27,374 of 166,936)
     - 10.5% (7,232 of 68,813) / 18.9% (28,534 of 150,974)
   * - leakage at TT, slice / top's own cells
     - 0.652 / 0.028 mW
     - 0.655 / 0.023 mW
   * - power at TT, slice / block
     - 29.6 / 249.2 mW
     - 31.4 / 266.7 mW
   * - static IR drop, slice / top
     - 0.75% / 1.56%
     - 0.81% / 1.65%
   * - cells at synthesis, slice / top / block
     - 22,927 / 29,556 / 212,972
     - 23,620 / 32,371 / 221,331
   * - placed cells of the top (its own)
     - 54,787
     - 41,760
   * - cell area, slice / top's own
     - 4,451 / 7,898 um2
     - 4,484 / 6,777 um2
   * - die, slice / top
     - 13,978 / 154,514 um2
     - 13,978 / 154,514 um2 (same outlines)
   * - slice utilization after routing
     - 54.2%
     - 54.5%
   * - wire length, slice / top
     - 250,183 / 777,982 um
     - 249,456 / 793,280 um
   * - latency, accepted request to its snoop
     - 10 cycles
     - 10 cycles
   * - lookups a cycle, each port on two slices / all slices
     - 4.000 / 4.000
     - 4.000 / 4.000 (``workload`` at 1.176 ns; 3.999 / 4.000 at 1.052 ns,
       a window that starts 12 cycles later)
   * - mutants killed, slice / top
     - 93.3% / 96.7%
     - 93.3% / 96.7% (the same survivors)

What the grade costs: 17.5 mW more for the block (7.0%). The eight slices
take 14.6 mW of it (1.83 mW each, of which 1.41 mW in the SRAM macros, which
are clocked 12% more often a second) and the top's own cells 2.9 mW. The
slice's leakage rose by 0.4% while its LVT share doubled. The top has fewer
cells than in release 1.1 (41,760 placed against 54,787), because its repair
no longer buffers the root port inputs for hold after global routing.
Synthesis gives 8,359 more cells for the block than release 1.1 (2,815 at
the top, most for the root port entries' load enables, and 693 a slice for
the shorter period); the locked ceilings hold.

Worst paths at sign-off (SS, functional mode), from the record runs'
reports:

.. code-block:: text

   filter_slice  +63.9 ps  u_array.g_presence[3].u_presence.u_ram -> u_compare.r_tree_ok  (SRAM read to compare, estimate)
                 +77.5 ps  u_decide.dec_macro[0] -> u_array.pin_addr[18]
   snoop_filter  +33.6 ps  g_root[1].u_root_port.rd_q[3] -> g_root[2].u_root_port.u_mem_arb.g_credit.u_credit.level_q[14]
                           (21 cells: root port 1's head, ordering and no-snoop checks into root port 2's copy of the
                           memory channel's credit counter)
   flat          +21.6 ps  g_root[3].u_root_port.g_entry[2].entry_q[46] -> g_root[3].u_root_port.u_mem_arb.g_credit.u_credit.level_q[14]

   hold, FF      slice +9.2 ps  u_req_queue.g_slot[3].u_slot.q[55] -> u_req_queue.g_slot[0].u_slot.q[55]
                 top   +3.6 ps  g_side[3].u_side.u_ans_fifo.spare_q[29] -> g_cpl[1].u_cpl_port.u_arb.g_credit.u_credit.level_q[13] (SI)

The top's worst setup path is in the class "root ports (other)", which
missed by 42.9 ps in release 1.1's layout at 1.052 ns. The top's placed
margin: the clock tree stage read +1.0 ps with placement parasitics, and
sign-off read +33.6 ps, 32.6 ps more, in line with the 23 ps by which the
placed top is known to read low (``signoff/pending``), so the placed figure
was taken as "nearly met" and the top was routed.
