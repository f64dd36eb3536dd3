Bound on a done miss entry's wait (MF-7)
========================================

Each slice's update guard (``slice_update_guard``, commit ``c20171a``)
takes a snapshot of the done miss entries whenever it holds none, drops
each entry that closes, and counts the write slots while the snapshot is
not empty. At ``UPDATE_AGE_LIMIT`` (32) write slots it sets hold, and the
decision stage then opens no miss or forward entry until every entry of
the snapshot has closed. No lookup writes a presence macro under hold, so
every update that starts under hold also closes. The testbench now checks
the bound that follows from this in every run, in place of the per-run
bound of 256 cycles (4,096 in ``misspath``) that it checked before.

Bound of the guard
------------------

The wait is counted in write slots, from the cycle in which the entry is
marked done to the start of the update that closes it. Slots under hold
count only when the slice has completion room, because an update starts
only with room. An entry that turns done while a snapshot without it is
aging waits for that snapshot and for the next one, which takes it.

.. list-table::
   :header-rows: 1

   * - term
     - write slots
   * - aging of the snapshot without the entry
     - 32
   * - its hold, D0 updates, one every other slot when all write one macro
     - 2 x D0
   * - aging of the snapshot with the entry, after its load
     - 32 + 1
   * - its hold, D1 updates up to the entry's own start
     - 2 x D1
   * - load of the first snapshot
     - 1
   * - total, with D0 + D1 at most 39 + 33
     - 210

Under hold the update unit still picks the lowest numbered done entries,
whether they are in the snapshot or not, so a hold starts at most every
miss entry that is open when it begins. A table of 41 entries with a
reserve of two holds at most 39 miss entries. The first hold closes D0 of
them, and no entry opens under hold, so the second hold finds at most the
39 - D0 left and the 33 that can open while the second snapshot ages, one
a write slot. Two updates of one macro cannot start in consecutive write
slots, because the update in flight writes that macro in the slot in which
the next one would read it. Under sustained allocation every update writes
the same macro (``misspath`` allocates only ways 0 and 1).

The bound given with the change, 2 x 32 + 2 x (41 + 3) = 152 write slots,
takes one update a write slot and counts the two holds together over no
more than the table's entries. Neither holds in the RTL. In a case beyond
152 slots, the fabric holds the snoop-dones of entries 1 to 39 of one
slice, the table's 39 miss entries, all of them in macro 0. The done of
entry 38 arrives first and forms snapshot S0 alone, and that of entry 39
one cycle later. The others arrive while S0 ages. Each update that closes
frees an entry, and the next lookup allocates into macro 0 and blocks or
cancels the next update, so about eight close. S0's hold then updates the
remaining entries below 38 and entry 38 itself, about 38 updates in 75
slots. Entry 39 enters S1, and while S1 ages the lookups open 32 new
misses in the freed low entries, which turn done. S1's hold updates these
first, so entry 39 starts after about 32 + 75 + 33 + 67 = 207 write slots.
This case was worked out from the RTL and was not driven in a run.

A probe bound into a copy of the bench (run ``mf7_probe``, kept in the
build folder) counted the write slots from each done mark to the close,
one slot after the start. The longest in ``misspath`` was 104 write slots
(slice 1), and under hold slice 0 had room in all of its 62 write slots and
started 28 updates, about one every other slot. ``order`` and ``table``
reached 79 and 72 write slots in one slice each, with 22 starts in 44 held
slots and 7 in 16.

Figure at the ports
-------------------

The testbench sees the snoop-done accepted at the fabric port and the
completion at the root port, and counts the cycles between them in which
every root port holds a completion credit. It takes such a cycle as one in
which the slice has completion room. The figure that it checks, in
``sf_ref_pkg``:

.. list-table::
   :header-rows: 1

   * - term
     - cycles
   * - snoop-done at the fabric port to the entry's done mark (three), behind at most three snoop-dones in the fabric input FIFO
     - 6
   * - the guard's bound, 210 write slots of two cycles
     - 420
   * - update start to the completion at the root port (seven), behind five completions in the slice and four in the top's FIFO, each head waiting for the eight other requesters of its port and one reload cycle, and the update's own completion waiting for eight
     - 105
   * - bound, ``UPDATE_WAIT_BOUND``
     - 531

With the 152 slots given with the change, the same terms give 415 cycles.
The check is an error in ``completion_seen`` of the reference model, and
every run prints its worst figure and the bound::

   summary: a done miss entry completed at most 216 cycles with credits after its snoop-done (bound 531)

Runs
----

On the present RTL with the new testbench all twelve runs pass, in
Verilator (run ``mf7_bench``, commit ``ecebc74``) and in the simulator
(run ``mf7_poppy``). The worst waits in Verilator are the same as with the
old per-run bounds. The simulator's differ where its random sequences do
(throughput 108, order 163, parity 141, core_reset 28, reg_reset 17,
stress 21 cycles).

.. list-table::
   :header-rows: 1

   * - run
     - worst wait, cycles
     - bound, cycles
     - cycles of the run
   * - ``workload``
     - 88
     - 531
     - 11,617
   * - ``throughput``
     - 105
     - 531
     - 37,603
   * - ``misspath``
     - 216
     - 531
     - 3,265
   * - ``latency``
     - 11
     - 531
     - 1,558
   * - ``collide``
     - 121
     - 531
     - 25,385
   * - ``table``
     - 150
     - 531
     - 2,669
   * - ``order``
     - 164
     - 531
     - 8,483
   * - ``parity``
     - 142
     - 531
     - 33,641
   * - ``core_reset``
     - 25
     - 531
     - 6,070
   * - ``reg_reset``
     - 19
     - 531
     - 3,293
   * - ``random +seed=1``
     - 19
     - 531
     - 6,431
   * - ``stress +seed=2``
     - 74
     - 531
     - 6,958

``bench_max_cycles`` stays at 37,603 (``throughput``). The twelve runs
took 23.7 s and 32.4 s of CPU time together in Verilator in two passes on
a machine with a load average of 15 to 27. The sign-off's function checks
at the top, ``signoff run signoff/snoop_filter.toml -j 2 --only
lock,design,bench,coverage`` (run ``mf7_function``), end ``SIGNOFF
PARTIAL`` with every check that ran passing::

   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 870 s
   PASS  coverage     3 of 3 items passed, 888 s

Coverage stays at 99.89% of lines and 99.76% of branches, with only
``slice_lookup_queue.sv`` line 159 not reached, as before. The lock check
was not applicable in the worktree.

``misspath`` is the run for review row MF-7: every request misses on a new
line of its slice and allocates way 0 or 1, so every lookup writes
presence macro 0 while the done miss entries wait for their updates to
that macro. Besides the bound, the run now fails unless some done entry
waited more than 64 cycles (the age limit in cycles), so that it still
drives the case after a change to its traffic.

With release 1.0's RTL (``git archive 2d8e9a4 rtl``) and the new
testbench, ``misspath`` fails (run ``update_guard_cases``, copy
``release_1_0``) with 62 errors, the first at cycle 2,930 of 3,205::

   ERROR cycle 2930: rc1 tag 9 line 0x9f6025 completed 2472 cycles with credits after its snoop-done, over the design bound of 531
   summary: a done miss entry completed at most 2503 cycles with credits after its snoop-done (bound 531)

Faults of the guard
-------------------

``tests/cases/update_guard/run_cases.sh`` applies each patch of that folder
to a copy of the RTL or the testbench, builds the bench in Verilator as
the sign-off does, and runs ``misspath``. The unchanged copy must pass,
and each other copy, release 1.0's RTL among them, must fail for its own
reason.

.. list-table::
   :header-rows: 1

   * - copy
     - what it changes
     - misspath
   * - ``unchanged``
     -
     - passes, worst wait 216 cycles
   * - ``release_1_0``
     - release 1.0's RTL, without the guard
     - fails, 2,503 cycles over the bound
   * - ``hold_never_set``
     - hold stuck at 0
     - fails, 2,503 cycles over the bound
   * - ``age_never_counts``
     - the age stays at 0
     - fails, 2,503 cycles over the bound
   * - ``age_limit_1023``
     - ``UPDATE_AGE_LIMIT`` of 1023
     - fails, 2,105 cycles over the bound
   * - ``snapshot_never_reloads``
     - one snapshot after reset, none later
     - fails, 2,503 cycles over the bound
   * - ``hold_at_once``
     - a new snapshot starts at the limit, so hold follows every done mark
     - fails, no wait over 64 cycles (worst 14)
   * - ``bound_lowered``
     - testbench bound of 200 cycles
     - fails, first at cycle 700 with 207 cycles

Four of the patches were written for the guard whose ``hold`` was
combinational and no longer applied once ``hold`` became a register of its
own (``a028db3``); the script stopped on them with ``patch does not
apply``. They were written again for the present guard (``e2eb698``), and
the script run again on that commit (run ``update_guard_cases``, ``THREADS=2``, exit
0) gave every line of the table above again: the same cycles, the same
worst waits and the same first errors (``ERROR cycle 2930`` on release
1.0's RTL, ``ERROR cycle 700`` with 207 cycles on the lowered bound).

The sign-off's mutant check draws single bits of the guard's registers
(``snap``, ``age``), of its operators and conditions, and of the three
masks in ``filter_slice``, and also drops resets. By effect, worked out
from the RTL (the rows with a case were run as that case):

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - caught by
   * - ``hold``, ``snap_any`` or the age compare stuck at 0, the snapshot load's condition stuck at 1 or inverted, the age's clear condition stuck at 1, the count's enable stuck at 0, an age bit stuck at 0, one of age bits 0 to 4 stuck at 1
     - hold is never set, as in release 1.0 (cases ``hold_never_set``, ``age_never_counts``)
     - ``misspath``, bound
   * - ``hold`` or a ``snap`` bit stuck at 1
     - hold is set for good, and lookups stop opening entries
     - every run with misses, drain time-out
   * - age bit 5 stuck at 1, the age compare inverted
     - hold follows every done mark (case ``hold_at_once``)
     - ``misspath``, its check that it drives the case
   * - one of the three masks in ``filter_slice`` inverted
     - misses or forwards open only under hold
     - every run with misses or forwards, drain time-out
   * - ``!hold`` in the count's enable stuck at 1
     - the age passes the limit, so hold lasts one write slot
     - ``misspath``, bound (not run)
   * - ``phase_r`` in the count's enable stuck at 1
     - the age counts every cycle, so hold comes after 32 cycles instead of 64
     - not caught by a bench run: ``misspath`` passes with a worst wait of 119 cycles (run ``mf7_probe``, copy ``count_every_cycle``); by reading, the update guard check's first rule (not run)
   * - the snapshot load's condition stuck at 0
     - the snapshot follows the live done entries, and hold lasts until none is done
     - not caught by a bench run, since the waits stay within the bound; the update guard check fails ``workload`` on it (``make guard-check``, run ``guard_check``, ``runs/mutants_1_1.rst``)
   * - the age's clear condition stuck at 0
     - after the first hold every snapshot holds at once
     - not caught by a bench run, since the first snapshot's wait passes the case check; by reading, the update guard check's first rule (not run)
   * - one ``snap`` bit stuck at 0
     - that entry is never in a snapshot and waits unguarded
     - ``misspath`` only if the run keeps that entry waiting (not run)
   * - a lost reset of ``snap`` or ``age``
     - none after the first cycles, since the done flags reset and clear the snapshot
     - nothing to catch

The three rows that no bench run catches move the hold earlier or make it
longer, and by the reasoning above every wait stays within the bound. The
update guard check (``tb/checks/guard_checks.sv``, bound into the design
by ``make guard-check``) states when ``hold`` may rise and when it must
fall, and so reaches them; the sign-off's bench cannot run it. A case check of two agings (128 cycles) would
fail ``count_every_cycle`` at 119 cycles against 216 for the present RTL,
but by 9 cycles, so it was not added.

Completion credit check
-----------------------

The ``throughput`` run had failed a slice short of one completion credit
through a floor of 3.35 lookups a cycle on its means, which rested on a gap
of 0.04 between 16 seeds of the present RTL and of the bad copies
(Throughput with every root port on all eight slices). Two checks now test
the credits directly, and the floor is gone. The run still makes its three
rounds of core resets and full completion FIFOs and prints its means (3.469
after a core reset and 3.452 after full FIFOs, unchanged).

.. list-table::
   :header-rows: 1

   * - bound into
     - check
   * - ``filter_slice``
     - the slice holds a completion credit exactly while fewer than ``TOP_CPL_FIFO_DEPTH`` of its completions are sent and not credited back
   * - ``top_cpl_fifo``
     - the FIFO beside the slice returns a credit in the cycle after each head is taken

Together they say that the slice's credits and the entries of the top's
FIFO add up to its depth. The first catches a counter that starts or
reloads short, the second a FIFO that keeps a credit. Neither can be seen
at the ports, and the testbench may not reach inside the design.

They were first written into the RTL (commit ``25bb882``). The sign-off's
gate-level runs of the top (run ``signoff/snoop_filter`` at 13:03, stopped
at 14:02) then failed every run from each random start: the slices are
simulated there as their RTL, from random state, and the slice's check fired
at the first edges (``[1000] %Error: filter_slice.sv:834: Assertion failed
in sf_tb.dut.u_u_slice5``), before the reset had acted; the same run passes
from a zero start. An assertion that starts at the first reset needs a
sequence that neither the simulator (``[*1:$]`` is not supported) nor the
RTL reader of the sign-off (``$realtime`` is not) accepts, and a register
that records the reset would be logic of its own. So the checks moved into
``tb/checks/credit_checks.sv``, bound into ``filter_slice`` and
``top_cpl_fifo`` by the project's own check (``make credit-check``, in the
own checks of ``make signoff``, commit ``bb87cf1``), which builds the bench
with them, runs every bench run on the present RTL and the throughput run on
each short-credit copy. The sign-off's bench leaves them out. Run
``credit_check``::

   unchanged: throughput run passed with the credit checks
   throughput: 3.469 lookups a cycle after a core reset, 3.452 after the completion FIFOs were full
   unchanged: +test=workload passed with the credit checks
   ... (every run of the bench)
   credit_count_three: run failed as it should
   [523000] %Error: credit_checks.sv:21: Assertion failed in sf_tb.dut.u_slice6.u_credit_check: slice completion credit: available 0 with 3 sent and 0 queued
   credit_lost_at_reset: run failed as it should
   [1935000] %Error: credit_checks.sv:21: Assertion failed in sf_tb.dut.u_slice1.u_credit_check: slice completion credit: available 0 with 3 sent and 0 queued
   credit_lost_when_full: run failed as it should
   [547000] %Error: credit_checks.sv:35: Assertion failed in sf_tb.dut.g_side[6].u_side.u_cpl_fifo.u_credit_check: completion FIFO credit 0 for head taken 1
   credits_not_withheld: run failed as it should

A three-entry FIFO with a counter of three (the earlier case
``fifo_depth_three``) is consistent, passes both checks, and was dropped
from the cases. No run now fails on the throughput run's means, so such a
change would show only in the printed figures.

What was not run
----------------

- The case beyond the 152 slots given with the change was worked out from
  the RTL and not driven, and neither was a wait near the bound of 531.
  The runs reach at most 216 cycles.
- The port figure takes a cycle in which every root port holds a credit as
  one with completion room in the slice. A slice whose completions wait at
  a port behind those of other slices can lack room in such a cycle, and
  its queue term covers nine completions ahead but not every hold slot
  lost that way. A fabric snoop that waits at the head of the fabric input
  FIFO also holds the snoop-dones behind it (Snoop filter specification,
  Known weaknesses), which the six cycles of the first term do not cover.
  Neither was seen in a run.
- The sign-off's checks on the final commit are those of run ``r11``
  (closure record).
