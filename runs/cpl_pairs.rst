Two grants in a row at the completion ports
===========================================

Release 2.0.2 still left read slots idle in the walks without fabric
snoops once the traffic took random lines. With one valid line in each of
48 sets of every slice, hits on those lines at random, every 32nd request
of a port a miss to a new line in any set, and writes and done delays at
random, part of the windows read below 3.999 lookups a cycle at both
periods. The project's workload run, whose window without fabric snoops
takes its misses in sets 16 to 199 and its hits from sets 0 to 15, had
never reached the case.

Cause
-----

In these walks every slice offers a completion head to every root port in
most cycles. The round-robin pick at each root port (``top_cpl_port``) then
takes one completion from each slice a round, which is exactly the rate at
which a slice makes completions for that port. A miss's completion comes
late, after its snoop-done and update, and it then sits beside a later
completion of the same port in the FIFO beside its slice. The pick never
takes two from one slice in a round, so that extra entry stays for good.
Each port's misses fall into one slice (slices 1, 3, 5 and 7 here), the
extra entries gather in the FIFO beside it, and with the other root ports'
completions and the credits in flight that FIFO holds only two or three of
them. The slice's own completion FIFO then fills, the slice stops for
completion room (``req_ok``), and the root FIFO heads that wait for it leave
the other slices without requests.

A probe of the read slots (a scratch copy of the testbench, not committed,
that counts each slice's read slots without a grant and why) found, over
the 204 random windows below, 1,577 slots idle for lack of a request,
620 left to a waiting update and 216 without completion room.

Fix
---

The completion FIFO beside each slice (``top_cpl_fifo``) adds a flop for
each root port, ``more``, set when a second entry for that port will be
stored after the edge. It is made from the slot registers and the slice
pins, and the late take only selects between the two outcomes. The root
port's arbiter (``top_rr`` with ``STAY`` set, used only there) keeps a
winner whose ``more`` is set in the first place for one more grant. A
register of the input that stayed keeps it from staying a second time, so
no input wins more than twice in a row, and the no-snoop queue never
stays. The other arbiters of the top are unchanged.

The 531-cycle bound of a miss's completion is kept. Its last term allows
98 cycles from the update's completion entering the slice's FIFO to its
grant at the root port. Between two grants of one slice a port now grants
at most 15 others, and a slice with two completions for the port takes
both at its turn, so the ten completions of one port in one slice's path
(nine ahead of the update's own) leave in five turns of at most 17 cycles,
85 cycles. The argument for completions of several ports is written in the
specification (Output arbiters). It was derived from the RTL and not
checked by a run at its worst case; the bench checks the 531-cycle bound
in every run.

A deeper FIFO beside each slice was not taken: it raises the count of
completions that can queue ahead of an update's completion, which the
bound counts.

Test
----

The workload run adds eight random windows of these walks after its
window without fabric snoops (``quiet_lines``, pattern 3) and fails if any
reads below 4 less 8 lookups a cycle (3.9990).

.. list-table::
   :header-rows: 1

   * - RTL
     - workload run at 1.052 ns
     - workload run at 1.176 ns
   * - release 2.0.2
     - fails, lowest random window 3.9929
     - fails, lowest random window 3.9949
   * - with the fix
     - passes, lowest 3.9999
     - passes, lowest 3.9995

The order run adds a pair round for each root port after its age rounds:
with the port's completion credits spent, three hits of the port go to
every slice, and once all 24 completions wait beside the slices the credits
are granted back. The port must take two from each slice in turn and then
the third from each. The sign-off's mutant check in CI run ``ci33`` had
left one ``more`` flag alive (slice 4, root port 3, stuck at 0), because
the workload's walks put root port 3's misses in slice 5. A copy with that
flag stuck at 0 and a copy whose arbiter may stay twice in a row both fail
the round, and the fixed RTL passes it (scratch runs in Verilator). The
order run grows from 15,710 to 16,298 cycles.

After the release commit the sign-off's mutant check of CI run ``ci34``
left bit 1 of stream 35's send count in the ordering tracker stuck at 1
alive (``ci33`` had caught it). The count then gains two a cycle and wraps
every 256 cycles, so the stream reads idle once in 256 cycles, and the
order run's stream sweep, which sends one no-snoop write on each idle
stream and lets it complete within 30 cycles of the last older snooped
write, had met the wrap once the pair round shifted its timing. The sweep
now sends two more no-snoop writes on each idle stream, 45 cycles apart,
each to complete within 40 cycles (``e18502e``). A count with any bit
stuck passes zero at most once in 128 cycles and so holds one of them. A
copy with that mutant fails the order run, and the clean RTL passes (run
``m3``, scratch); the order run grows to 22,076 cycles.

Random streams (run ``quiet_streams``, scratch, Verilator, 2026-12-24):
the workload run with the probe bound in, at seeds 1 to 4 with ten streams
of the all-slices windows and twelve random windows without fabric snoops,
and at seeds 5 to 13 with six random windows, each at 1.052 and 1.176 ns.
Every slice has 4,096 read slots a window.

.. list-table::
   :header-rows: 1

   * - windows
     - release 2.0.2
     - with the fix
   * - 320 all-slices windows, idle read slots
     - 2 (both left to a waiting update)
     - 0
   * - 320 all-slices windows, lookups a cycle
     - 3.9995 to 4.0004
     - 3.9995 to 4.0004
   * - 204 random windows without fabric snoops, idle read slots
     - 2,413 (1,577 without a request, 620 left to a waiting update, 216 without completion room)
     - 16 (7 left to a waiting update, 9 without completion room)
   * - 204 random windows without fabric snoops, lookups a cycle
     - 3.9817 to 4.0000, 81 windows below 3.9990
     - 3.9995 to 4.0000
   * - runs failing
     - 23 of 26
     - 0 of 26

All twelve bench runs of the design description pass on the fixed RTL in
Verilator; the latency run reads 10 cycles, and the longest wait of a done
miss entry stays 215 cycles (``misspath``).

Not checked
-----------

- The 16 idle read slots that remain in the random windows are two or
  three in each of 7 of 204 windows, each time at one slice whose
  completion FIFO, counted with its lookups in flight, was full or kept its
  last entry for a waiting update, while the completions beside it waited
  for the root ports' turns. One case was traced (seed 3 at 1.052 ns), the
  others were not.
- The bound's argument for completions of several ports was not checked
  by a run or a proof.
- The probe and the runs of more streams are not part of the repository;
  the sign-off's gate-level runs see only the ports.
- The protocol models were not run again.
