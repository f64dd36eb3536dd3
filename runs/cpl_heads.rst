Completion heads for each root port
===================================

Release 2.0.1 still lost read slots in the all-slices windows of the
workload. Over ten random streams of the four walks (writes, miss sets and
done delays drawn at random), at seeds 1 to 4 and at 1.052 and 1.176 ns,
every run had two to four windows below 3.999 lookups a cycle, and the
lowest read 3.9717 (seed 3, 1.052 ns, walks from one slice, every 32nd
request a miss). Without fabric snoops, where every root port must send a
completion in every cycle, the walks from slices 0, 2, 4 and 6 read 3.56.

Cause
-----

The completion FIFO beside each slice offered only its head. A head that
lost at a busy root port held every completion behind it, also those for
the other ports, while those ports had nothing to send. The slice that took
the misses then stopped for completion room, its request queue filled, and
the root FIFO heads waiting for it left the other slices without requests.
A probe of the read slots (a scratch copy of the testbench, not committed,
counting each slice's read slots without a grant and why) found, in the 41
windows of seed 3 at 1.052 ns, 89 slots idle for completion room and 208
for lack of requests.

Fix
---

The completion FIFO (``top_cpl_fifo``) keeps a head for each root port,
the oldest entry for that port, and each port takes its own head in any
order against the others. A taken head is replaced at the same edge, and a
taken entry frees its slot at once. Four slots are ordered by an age
matrix. The slice's credit counter is unchanged: the top returns one credit
a cycle for the entries taken and keeps those owed in a counter.

Two orders were kept for the I/O cache, both judged from registers and the
slice pins so that the late grant only selects:

- A completion with result 0 is offered only once every older completion
  with result 1 of the same set has been taken. Without this rule a hit on
  one root port overtook its line's fill on another (``throughput``:
  ``ERROR cycle 632: rc1 tag 106 result 0 for line 0x1054 which the I/O
  cache does not hold``). The slice adds the line's set to its completion
  (``SCPL`` from 25 to 33 bits).
- The slice lets a back-invalidate go once as many credits have come back
  as it had completions outstanding. With credits out of order a credit can
  be for a younger completion, so the top holds the back-invalidate FIFO's
  request while any completion stored beside the slice when the
  back-invalidate arrived remains, and for one cycle after.

Other forms were run in scratch copies, ten streams each, and left more
idle read slots (probe counts over the 41 windows of a run):

.. list-table::
   :header-rows: 1

   * - form
     - idle read slots
   * - release 2.0.1, seed 1 / 3 at 1.052 ns
     - 65 / 297
   * - heads for each port, credits in arrival order
     - 3 to 5 in each of four runs
   * - credits as taken, every result 0 behind every older result 1
     - 1 to 6 in each of four runs
   * - credits as taken, result 0 behind older result 1 of its set (as built)
     - 0 in seven runs, 2 in one

Test
----

The workload run keeps its four fixed all-slices windows and adds one
stream of the same four walks with writes (3 in 10), miss sets and done
delays at random (``+streams=N`` runs more), and a window of the walks from
slices 0, 2, 4 and 6 without fabric snoops. Each fails below 4 less 8
lookups (3.9990). The bench's runs of the sign-off stay under the time it
allows, so the random streams beyond the first were run in scratch copies.
The completion credit checks of ``make credit-check`` model the new FIFO
(heads, credits, the result 0 rule and the back-invalidate hold), with
two new faulty copies that must fail them: ``held_before_fill`` and
``fence_dropped``. The bench alone, without the checks and as the sign-off
runs it, fails on both copies too: ``fence_dropped`` in ``collide``
(``ERROR cycle 4211: victim back-invalidate sent ahead of the victim's
completion``), ``held_before_fill`` in ``throughput`` and ``stress``
(``ERROR cycle 3243: rc1 tag 261 result 0 for line 0x1f7128 which the I/O
cache does not hold``).

Results
-------

Verilator builds of the bench, release 2.0.1's RTL (``1189ac5``) against
the new RTL (``cc09609``), with the testbench of ``3c8d740``:

.. list-table::
   :header-rows: 1

   * - run
     - release 2.0.1
     - new RTL
   * - ``workload``, seed 1, 1.052 ns (the sign-off's run)
     - lowest all-slices window 3.9994, without fabric snoops 3.5634, fails
     - 3.9996 and 4.0000, passes
   * - ``workload``, seed 2, 1.176 ns
     - 3.9987 and 3.5052, fails
     - 3.9998 and 4.0000, passes
   * - ``workload``, seeds 1 to 4, both periods
     - not run with this testbench
     - every run passes, lowest window 3.9996
   * - ten streams, seeds 1 to 4, both periods (320 all-slices windows)
     - 3.9717 to 4.0006, 21 windows below 3.999
     - 3.9995 to 4.0004, 2 idle read slots
   * - ``throughput``, after a core reset / after full FIFOs
     - 3.570 / 3.535
     - 4.000 / 4.000

::

   release 2.0.1: ERROR cycle 115292: 3.5634 lookups a cycle with every root port walking all eight slices without fabric snoops
   new RTL:       workload: lowest all-slices window 3.9996 lookups a cycle

Both idle read slots of the new RTL were left by a request to a waiting
update (the update guard's rule that a request leaves the last completion
slot to an update; seed 1, 1.176 ns, slices 2 and 0). The latency run
reads 10 cycles, ``misspath`` 1.000 filter snoops a cycle, and the worst
wait of a done miss entry stays 215 cycles in ``misspath`` against the
bound of 531. All twelve bench runs pass on the new RTL in Verilator, with
and without the credit checks bound in.

Layout
------

The first clean run of the change, ``r26`` (``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean clone of ``3c8d740``), signed the slice
off (SIGNOFF PASS, 28 checks, setup +54.9 ps, hold +7.4 ps) and failed
the top's slack item, and was stopped after it:

::

   fail setup/func/SS: -0.013882 ns (at least 0), g_side[1].u_side.u_ans_fifo.request$_SDFF_PP0_/QN to u_snp_port.fab_snp_data[7]$_DFF_P_/D; 11 of 23199 endpoints miss
   fail hold/func/FF: -0.008566 ns (at least 0), u_order.count_q[4][2]$_SDFF_PP0_/QN to u_fabric_in.u_snoop_queue.g_entry[3].entry_q[29]$_DFF_P_/SI; 29 of 23124 endpoints miss

The top had synthesized to 43,467 cells (release 2.0.1: 32,453), most of
them in the rule for held lines, where each of the three possible next
heads of each root port muxed its set out of the slots and compared it
with every slot's. The four head words of each slice also take more
tracks along the band than the one shared word did: global routing used
41.0% of M4 and 43.9% of M6 (37% and 38% before). The rule now keeps, for
each entry of a held line, a row of the slots that held an older fill of
its set when it was written (``3d70935``), which gave 39,636 cells and the
same bench results.

The top was then laid out on ``r26``'s slice in scratch builds and timed by
the sign-off's slack item alone:

.. list-table::
   :header-rows: 1

   * - top
     - setup at SS / hold at FF, ps
   * - rows (``3d70935``), settings as committed
     - +10.0 / -0.2 (``scan_in[33]`` to a root port entry's scan input)
   * - the same with a setup margin of 20 ps and a hold margin of 16 ps in the repair
     - not timed: the repair after the clock tree ended at -34 ps
   * - heads read from the slots through a mux, without head registers (36,958 cells)
     - +0.3 / -3.1 (the same scan input)
   * - rows and the scan inputs' hold margin (``ff772e1``)
     - +25.3 / +5.2

A form with one shared head word a slice, offering one root port's head a
cycle in turn, was run in the bench only: 3.358 lookups a cycle without
fabric snoops and 3.299 in ``throughput``, because the turns fell out of
step with the root ports' own round-robin picks. The core clock's scan
inputs now get the same 35 ps of hold margin as the functional inputs in
the repair after the clock tree, and the release is laid out from
``ff772e1`` in run ``r27``.

Not checked
-----------

- The read slot probe and the runs of more than one random stream are not
  part of the repository; the sign-off's gate-level runs see only the ports.
- The 531-cycle bound was not derived again in full. Each entry is taken no
  later than from one queue, since the oldest entry of the FIFO is always
  offered, so the terms of the bound still hold.
- The protocol models send a completion as one step and were not run again.
