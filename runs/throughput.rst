Throughput with every root port on all eight slices
===================================================

The requirement asks for four lookups a cycle with interleaved addresses.
Consecutive lines go to consecutive slices, so the case is the workload
run's second window, in which every root port walks all eight slices. On
the RTL of the freeze that window reached 3.661 lookups a cycle (bench run
``base``, in Verilator; older records give 3.653), while the first window,
with each port on its own two slices, used every read slot. The locked
limits hold ``bench_lookups_per_cycle_all_slices`` at 4.0 or more, so the
RTL was changed under the freeze for this reason.

Cause
-----

The window (4,096 cycles from cycle 7,281) was traced in Verilator with a
probe bound into the testbench, which counted for every cycle before a
read slot of each slice whether a lookup was started, and if not, why. It also
counted the cycles in which a root FIFO head held a snooped request that
was not granted, by target slice, and the waits at the fabric snoop queue.
The probe stayed in the build folder.

::

   slice 0: used 1872 idle 176 (no ready request 176)
   slice 1: used 1873 idle 175 (no ready request 48), ready request but no completion room 127 (update waiting 68)
   slice 3: used 1878 idle 170 (no ready request 25), ready request but no completion room 145 (update waiting 82)
   slice 6: used 1872 idle 176 (no ready request 176)
   slice 7: used 1876 idle 172 (no ready request 35), ready request but no completion room 137 (update waiting 76)
   rc0 head waits: held 0, by target slice 0 162 0 414 0 214 0 380
   rc3 head waits: held 0, by target slice 0 168 0 406 0 208 0 388
   fabric fifo head snoop blocked by full snoop queue 0 cycles, with a snoop-done behind it 0

Slices 2 and 4 match slices 0 and 6, slice 5 matches the other odd
slices, and ports rc1 and rc2 match rc0 and rc3. The workload's
misses (one request in 32) all fall on the odd slices. Those slices lost
about 7% of their read slots with a ready request in the queue and no room
for its completion, half of them while a snoop-done update held the last
slot. Their request queues then filled, the root FIFO heads waited for
them (never for an even slice, and never for the ordering tracker), and
the even slices ran out of requests. The fabric snoop queue's head never
waited for a slice credit in the window, and no snoop-done waited behind
it.

The completion room is set by the two-entry completion FIFO beside each
slice at the top. The slice's credit counter resets to two, and a credit
returns only when the root port's completion arbiter takes the head, so
two completions leave a slice per round trip of four to five cycles.
With each port on two slices the arbiter never has a competitor for long.
With every port on all eight, the eight slices meet at each port's
arbiter, a slice that loses arbitration gets its credits back late, and
its own six-entry completion FIFO backs up.

A deeper request queue was tried first, because the heads were seen
waiting. With the slice's request queue at 12 entries (a copy of the
package, bench run ``exp1``) the window reached only 3.680, and slices 3,
5 and 7 still lost 117 to 161 slots for completion room.

Fix
---

The completion FIFO beside each slice now holds four entries, a head and
three spares (commit ``191d0f9``). The slice's counter still resets to two,
so the FIFO grants the other two credits as pulses once the slice's
``init_done`` is seen, and never in a cycle that already returns a credit.
The head, its request bits and the credit output stay flops, and a taken
head still moves on in the next cycle. The slice, the interface and the
order of events at the ports are unchanged.

With the change the probe counts 2,048 used read slots out of 2,048 in
every slice. The root FIFO heads still wait, because the four ports offer
four requests a cycle where 3.2 slots a cycle remain beside the fabric
snoops.

Depths of three and four entries both gave 16,382 lookups in the window
(4.000). The depth was set to four from a harsher variant of the run
without fabric snoops (``+snoop_every=0``), in which every lookup needs a
completion. There the window over all slices gave 2.892 on the old RTL,
3.300 with three entries, 3.403 with four and 3.404 with six.

.. list-table::
   :header-rows: 1

   * - figure
     - freeze RTL
     - four-entry completion FIFO
     - run
   * - lookups a cycle, each port on two slices
     - 4.000
     - 4.000
     - ``base``, ``b1`` (Verilator); ``sim/final`` (simulator)
   * - lookups a cycle, every port on all slices
     - 3.661
     - 4.000
     - the same
   * - largest latency, accepted request to snoop channel
     - 10 cycles
     - 10 cycles
     - the same
   * - filter snoops a cycle, miss-path run
     - 1.000
     - 1.000
     - the same
   * - top cells at synthesis (SS, slice timing view)
     - 28,596
     - 29,518
     - ``synth_base``, ``make synth-top``
   * - top flops and clock gates
     - 9,223 and 106
     - 9,735 and 122
     - the same
   * - top cell area
     - 62,143 um2
     - 62,349 um2
     - the same
   * - clock met by the synthesis's layout estimate
     - by 4 ps
     - by 6 ps
     - the same
   * - worst setup slack of the unbuffered netlist
     - -125.7 ps
     - -132.1 ps
     - the same

The worst path, in both runs, goes from a root FIFO entry through the
ordering compares to the request arbiters' credit counters, which the
change does not touch. Its unbuffered slack moves by 6 ps between the two
runs, and the layout estimate meets the clock in both. The new logic adds one gate (AO21) to a
path, from the completion arbiter's take to the credit output flop. Timed
alone on the synthesized netlist with ideal clocks, the worst path through
the new FIFOs has 215 ps of slack and the one into the credit flop 369 ps.

Checks
------

All eleven bench runs pass in the simulator (``sim/final``) and in
Verilator, where the sign-off command's function checks ran on the final
RTL and bench (``fn``, with ``--only lock,design,bench,coverage,mutants``)::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 710 s
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=11617
            bench_misses_per_cycle=1 bench_latency_cycles=10

The lock check was not applicable, with nothing to compare against. Both protocol
models still end without error (``make model``, 3,389,877 and 8,949,670
states, as before), because the change is outside the slice and the
messages. The four-state check (``make xcheck``) passes.

One survivor of the mutant check was in the first version's logic. A
mutant that never granted the second owed credit of the completion FIFO
passed every bench run, because three entries also give 4.000 lookups a
cycle. No run then measured throughput after a core reset or at the
completion FIFO's depth, so a lost credit would have gone unseen. The pulse
logic was later removed for another reason (see below). The ``throughput``
run, described in the last section, now catches a smaller completion
credit count.

With the new RTL the ``core_reset`` run first failed in both
(``b1`` and ``sim/d4``). In the simulator a short reset pulse in
mid-traffic was drawn 0.96 ns wide, shorter than the three cycles that
the interface asks for, so the synchronizer missed it while the reference
model reset, and the bench reported outputs that it expected quiet. The draws had
always ranged down to 0.2 ns, and the seed had given only pulses of 4 ns
and more until the new completion timing moved the random sequence.
The pulses are now drawn from 3.6 to 9 ns (commit ``f2dfac7``).

The top was not laid out again, so the routed timing, the IR
drop and the layout's cell count were not rerun. The credit grant after
a core reset was reviewed, not simulated for the credit count, because
a lost credit slows the slice without any wrong transfer and no run
then measured throughput after a reset. The root FIFO heads still block on a
busy slice, and the single fabric snoop queue still blocks on one slice's
credit, as the specification's known weaknesses state. Neither limited
this window.

Completion credits and the back-invalidate wait
-----------------------------------------------

The slice's back-invalidate wait (review row MF-8) keeps a count of its
completions that the top has not yet credited back. Merged with the first
version above, the two granted pulses were counted as returned
completions at initialization, the count wrapped below zero, and
back-invalidates waited for credits that never came. Eight of the eleven
bench runs hung (``build/bench`` of that merge, traffic not drained in
``collide``, ``table``, ``order``, ``parity``, ``core_reset``,
``reg_reset``, ``random`` and ``stress``). The slice's completion credit
counter now resets to the FIFO's depth of four (``TOP_CPL_FIFO_DEPTH``),
the FIFO returns a credit only for a taken head, and the pulse logic is
gone. Run ``bench_int`` (design and bench items) then passed all eleven
runs with 4.000 lookups a cycle over all slices, 4.000 over two slices
and a latency of 10 cycles.

Throughput after a core reset and with full completion FIFOs
------------------------------------------------------------

The bench run ``+test=throughput`` (commit ``cc99e6d``) measures the
harsher variant of the workload, in which every root port walks all eight
slices and no fabric snoop is sent, after the two events that could cost a
slice a completion credit. It makes three rounds. Each round runs the
traffic for 400 cycles and asserts ``core_rst_n`` for 20 cycles while
requests and completions are still in flight. It then warms the 512 lines
again and measures a window of 4,096 cycles. Next, the root ports withhold
their completion credits while the traffic goes on, until all four ports
have stalled for 64 cycles in a row with no completion delivered, which
takes about 100 cycles. The back pressure reaches the ports through the
slices' request queues, which fill only once a slice's own completion FIFO
and the FIFO beside it at the top are full. The bench cannot see those
FIFOs, so this rests on the design and not on an observation. The credits
are then returned, and a second window starts 1,500 cycles after the
traffic began. The run fails when the mean of either kind of window over
the three rounds is below the floor of 3.35 lookups a cycle, or when the
ports have not stalled after 1,000 cycles. It prints its means on
``throughput:`` lines rather than as figures, so the sign-off's figures
and ``runs/signoff.csv`` are unchanged. The run takes 37,603 cycles and
4.4 s of CPU time in Verilator (run ``vl``), and all twelve runs together
about 16 s.

Single windows do not separate the designs. Over seeds 1 to 16 in the
simulator (run ``throughput_sweep``), the 96 windows of the present RTL
range from 3.333 to 3.515 lookups a cycle, and those of a slice whose
counter starts at three from 3.132 to 3.407. The run therefore averages
three rounds, each with its own snoop-done delays. The present RTL's two
means stay between 3.373 and 3.469 at every seed, while every swept copy
with a credit missing has one mean at 3.333 or less. The floor lies
between the two.

.. list-table::
   :header-rows: 1

   * - design
     - mean after a core reset
     - mean after full FIFOs
     - run
     - lower mean, seeds 1 to 16
   * - present RTL
     - 3.469
     - 3.452
     - passes
     - 3.373 to 3.452
   * - counter starts at three (``credit_count_three``)
     - 3.361
     - 3.324
     - fails, full FIFOs
     - 3.237 to 3.323
   * - FIFO and counter of three (``fifo_depth_three``)
     - 3.361
     - 3.324
     - fails, full FIFOs
     - not swept
   * - counter reloads three at every later core reset (``credit_lost_at_reset``)
     - 3.361
     - 3.324
     - fails, full FIFOs
     - 3.237 to 3.323
   * - no credit for a head taken from a full FIFO (``credit_lost_when_full``)
     - 3.333
     - 3.344
     - fails, both means
     - 3.229 to 3.333
   * - testbench whose ports keep returning credits (``credits_not_withheld``)
     - 3.469
     - 3.452
     - fails, stall check
     - not swept

The first three columns come from Verilator at seed 1 (run
``throughput_cases``), and the last from the simulator's sweep, whose
seed-1 means agree with Verilator's to within 0.001.

Each bad copy is a patch in ``tests/cases/throughput``, applied to a copy
of the RTL or the testbench by ``tests/cases/throughput/run_cases.sh``,
which builds the bench in Verilator as the sign-off does. The script
requires the unchanged copy to pass and each patched copy to fail for its
own reason, and all six cases ended as required. A slice with a FIFO of
three entries behaves exactly as one whose four-entry FIFO gets three
credits. The copy that reloads three at a core reset matches them too,
because every round begins with a reset. At seed 1 these three fail on the
mean after full FIFOs, while their mean after a reset (3.361) stays above
the floor, so the windows after a reset alone would not catch them there. The copy that
loses a credit at a full FIFO is already low in the first window after a
reset (3.354 at seed 1), before any credits were withheld, so the FIFOs
also fill in the harsher traffic itself, and this copy alone does not show
that the stall fills them.

The harsher variant of the ``workload`` run gave 3.403 in the simulator
(above) but 3.239 in Verilator on the same RTL (run ``vl``, with
``+snoop_every=0``). The two simulators first
differ at the delay of the first snoop-done, and once the agents are
seeded again after time 0 they agree window by window. The agents create
their generators in initial blocks that race the testbench's seeding at
time 0, so the snoop-done delays of every run can differ between the two
simulators. The ``throughput`` run seeds the agents again after each
reset, and its windows agree in both simulators. The other runs were left
as they are, because reseeding them would change their random sequences,
which coverage and the mutant check were last measured on.

Printing the two means as figures was tried (run ``sig_bench_fig``). The
bench accepted the new names, but the record check then failed::

   FAIL  record       5 of 6 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_lookups_per_cycle_after_full_fifos, bench_lookups_per_cycle_after_reset

so the run prints and asserts instead. The sign-off's bench check passes
with the twelve runs at the commit above (run ``sig_bench``, ``--only
bench``, 176 s), and the eleven earlier runs print the same lines as
before the change::

   PASS  bench        16 of 16 items passed, 176 s
   figures: bench_lookups_per_cycle=4 bench_lookups_per_cycle_all_slices=4 bench_cycles=11617 bench_misses_per_cycle=1 bench_latency_cycles=10

The longest run now sets ``bench_max_cycles`` at 37,603, a figure that the
record does not hold.

The floor rests on sixteen seeds and a 0.04 gap. A change elsewhere in
the RTL or the testbench that moves this run's sequence acts like a new
seed, and can bring a mean closer to the floor than the sweep shows. The
coverage, mutant and gate-level checks were not run with the new run, and
the slice's own design file (``designs/filter_slice.json``) still lists the
eleven runs without it.

Release 1.1
-----------

The floor of 3.35 lookups a cycle is gone: a slice short of a completion
credit now fails the credit checks that ``make credit-check`` binds into the
design, and the run only prints its means (record ``mf7_bound.rst``,
section Completion credit check). The means are unchanged, 3.469 and 3.452.
