Lookup rate with aligned walks
==============================

With every root port walking all eight slices from slice 0 and every 32nd
request a miss, release 2.0 looked up 3.487 to 3.530 lookups a cycle in
seeds 1 to 3 (table below), against the four a cycle of the requirements. The workload run read 4.000 only
because its walks started at slices 0, 2, 4 and 6, and its second window
reused the first window's miss lines, so it held 16 misses in 4,096
cycles.

Cause
-----

All fixed misses then fall into slice 7. The completion FIFO beside each
slice at the top withdrew its request for the cycle after a grant and
loaded its next head one cycle later, so a slice could send at most one
completion every two cycles, which is exactly its lookup rate. Every grant
that the head lost at a busy root port's completion arbiter was lost for
good. Slice 7 then ran out of completion room and stopped issuing, its
request queue filled, and the root FIFO heads that waited for it held every
port, so the other slices ran dry. A probe of the read slots (a scratch
copy of the testbench, not committed, counting each slice's read slots
without a grant and why) showed idle slots at slices 0 to 6 for lack of
requests and at slice 7 for completion room.

Fix
---

The completion FIFO (``top_cpl_fifo``) replaces a taken head at the same
edge and keeps its request, so a slice can send a completion every cycle.
The grant comes late from the root port, so it only selects between the
next head and request bits made ready for both outcomes, and enables the
head's clock gate. The credit check now registers the grant itself, and the
short-credit case ``credit_lost_when_full`` was moved to the new lines.

The snoop, answer and back-invalidate FIFOs keep the two-cycle step. Their
slices' messages reach them at a small share of the slice's rate in
interleaved traffic (a fabric snoop in four cycles out of five spread over
eight slices gives 0.1 answers a cycle a slice), so a lost grant costs no
read slot there. A fabric snoop stream to one slice at its full rate could
meet the same limit at the answer FIFO, and no run drives that case.

Deeper FIFOs were tried in scratch copies: a slice completion FIFO of eight
entries, or a top completion FIFO of six, removed the last idle slots in
the windows with misses at random (every window 3.9993 or more). Both would
change the completions ahead of an update, and with them the 531-cycle
bound of the update guard and the back-invalidate wait count, so neither
was taken.

Test
----

The workload run now measures four all-slices windows of 8,192 cycles after
3,000 cycles of settling: walks from one slice or from slices 0, 2, 4 and 6,
every 32nd request a miss or each request a miss with a chance of 1 in 32,
new miss lines in each window. The figure is the lowest window, and the run
fails below 3.99. The windows count lookups at the outputs, so a window can
read a few lookups above or below the read slots used.

Results
-------

Verilator builds of the bench (``+test=workload +period_ns=1.052``), the
release 2.0 RTL (``5711e81``) against the repaired RTL (``5e95bfa``), with
the same testbench:

.. list-table::
   :header-rows: 1

   * - window
     - release 2.0, seeds 1 / 2 / 3
     - repaired, seeds 1 / 2 / 3
   * - each port on its own two slices
     - 4.000 / 4.000 / 4.000
     - 4.000 / 4.000 / 4.000
   * - walks from one slice, every 32nd a miss
     - 3.4929 / 3.5304 / 3.4872
     - 4.0000 / 3.9999 / 4.0000
   * - walks from one slice, misses at random
     - 3.9983 / 3.9954 / 3.9985
     - 4.0000 / 3.9987 / 3.9991
   * - walks from 0, 2, 4, 6, every 32nd a miss
     - 3.9996 / 3.9998 / 4.0000
     - 3.9999 / 4.0000 / 4.0000
   * - walks from 0, 2, 4, 6, misses at random
     - 3.9962 / 3.9990 / 3.9991
     - 3.9999 / 3.9995 / 3.9996
   * - figure (lowest window)
     - 3.493 / 3.530 / 3.487, run fails
     - 4.000 / 3.999 / 3.999, run passes

::

   release 2.0: ERROR cycle 58206: fewer than 3.99 lookups a cycle with every root port walking all eight slices
   repaired:    FIGURE lookups_per_cycle_all_slices 4.000

The read slot probe on the repaired RTL, seeds 1 to 4, found no idle read
slot in the windows with every 32nd request a miss, and 1 to 16 of 32,768
in the windows with misses at random, most of them for completion room
while a burst of misses filled the slice's completion FIFOs (seed 2, walks
from one slice: 16, 7 of them for completion room). That is a known weakness
in the specification. The throughput run reads 3.570 lookups a cycle after
a core reset and 3.535 after full completion FIFOs (release 2.0: 3.469 and
3.452). All twelve bench runs pass on the repaired RTL in Verilator.

Not checked
-----------

- The read slot probe is not part of the repository, and the sign-off's
  gate-level runs see only the ports.
- The update guard's 531-cycle bound is kept. It was derived with a
  one-cycle reload after each completion taken, which the FIFO no longer
  needs, so the bound still holds but is no longer tight there. The
  pipeline model was not run again.
