Protocol model counterexamples
==============================

The message and pipeline models (described in the Protocol models
document) were run with Rumur on copies that each remove one rule. Three
groups of counterexamples changed the interface specification. Each run
below used 4 threads. A multi-threaded run that stops on an error stops at
a state count that varies from run to run.

Bad parity ahead of a miss entry (M5, M6)
-----------------------------------------

The interface answered a fabric snoop that matched a miss entry without
its snoop-done at once, ahead of the row for a set with a bad way. The
copy ``model/seed/miss_before_parity`` keeps that order::

   Assertion failed: miss_before_parity.m:495.5-496.80: not present answered
   while the I/O cache holds the line or is granted it
   80274 states, 330933 rules fired in 1s.

The fix put the bad-parity row ahead of the miss-entry rows (commit
``7c4b795`` in the interface, ``df6d79b`` in the RTL). Forwarding in that
case opens a forward entry beside the miss entry, and the copy
``model/seed/no_forward_wait`` showed that making the way valid at the
snoop-done lets the back-invalidate remove the new copy (case M6)::

   Assertion failed: no_forward_wait.m:387.5-88: request completes as held
   but the I/O cache does not hold the line
   331640 states, 1312550 rules fired in 3s.

The first fix for M6 held the done miss entry's presence write and
completion until the forward's done.

Holding the miss for the forward (M9, M10)
------------------------------------------

With the interface's row order in the model, the message model itself
failed the grant check, run ``modelorder/model``::

   back-invalidate after the grant of a newer miss of the line
   70079 states, 276633 rules fired in 1s.

Holding the miss made the fill arrive last, so the I/O cache kept a line
that the fabric had been told, after its grant, the die did not hold
(case M9). With an I/O cache that applies a back-invalidate to a fill
still to come, as the interface requires, the copy
``modelorder/var/fillrule`` completed a request with result 0 for a line
that nothing held (case M10, 344,126 states, 3 s).

The rule was replaced (commit ``87fdd63``). A miss entry beside which a
forward of its line opened is tainted, and at its snoop-done its way is
written invalid and its request completes with result 2, without waiting.
The copies with that rule, ``modelorder/var/untracked`` and
``modelorder/var/untracked_ideal``, passed with either I/O cache
(3,310,026 and 3,217,172 states). Commit ``6b3e02a`` put the rule into
both models.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - states
     - result
   * - ``modelorder/model``
     - miss waits for the forward
     - 70,079
     - grant error (M9)
   * - ``modelorder/var/fillrule``
     - miss waits, I/O cache drops a fill still to come
     - 344,126
     - result 0 error (M10)
   * - ``build/model`` messages
     - tainted miss ends with result 2
     - 3,389,877
     - no error, 50 s
   * - ``build/model`` pipeline
     - tainted miss ends with result 2
     - 8,949,670
     - no error, 107 s
   * - ``model/seed/tainted_valid``
     - seeded fault, tainted way made valid
     - 339,211
     - result 0 error, as intended

Which fills a back-invalidate removes (M11, M12)
------------------------------------------------

An I/O cache that drops the fill of every request for the line
outstanding at the back-invalidate, not only of requests already looked
up, failed, run ``model/seed/any_fill``::

   Assertion failed: any_fill.m:382.5-88: request completes as held but the
   I/O cache does not hold the line
   396848 states, 1520334 rules fired in 4s.

The model then took each completion as leaving at its decision, so a fill
"still to come" could only be that of a miss entry already open. A
completion queue was added: a completion leaves the slice at any later
time, in decision order, and the I/O cache fills a line of result 1 when
the completion leaves. The copies below were run from ``build/model_m11``
with the same Rumur options and 4 threads.

.. list-table::
   :header-rows: 1

   * - copy
     - I/O cache and back-invalidate
     - states
     - result
   * - ``v0``
     - back-invalidate waits for the completions decided before it; the I/O cache keeps every later fill
     - 4,595,647
     - no error, 52 s
   * - ``v1``
     - back-invalidate leaves at once; same I/O cache
     - 65,271
     - ownership error (M12), 1 s
   * - ``v2``
     - back-invalidate waits; the I/O cache drops the fill of every request outstanding at the back-invalidate
     - 908,012
     - result 0 error (M11), 9 s
   * - ``v3``
     - ``v0`` with a tainted entry made valid and its fill kept (seeded fault)
     - 671,700
     - result 0 error, 7 s

The trace of ``v1``::

   requests r1 (line 1) and r0 (line 0) arrive
   request miss r0, filter snoop send, snoop-done send, inbound head
   presence write (r0 completes with result 1, completion queued)
   request miss with victim r1 (victim line 0)
   back-invalidate send, i/o cache takes back-invalidate
   completion send (fill of line 0 after its back-invalidate)
   invariant "i/o cache holds only tracked lines" failed

No I/O cache rule that rests on what it sees can pass ``v1``, because the
fill of line 0 could equally be that of a request looked up after the
back-invalidate's done. The filter therefore holds a back-invalidate until
the completions decided before it have left, and ``v0`` passes with an I/O
cache that applies a back-invalidate only to the fills it has seen. ``v2``
shows that the wider reading still fails with that filter. The rule is
``v0``, which is now ``model/messages.m``; the RTL change is recorded in
the run record of the same change below.

Back-invalidate behind earlier completions (RTL)
------------------------------------------------

The slice's back-invalidate queue head now waits until the top has taken
every completion that the slice had pushed when the entry reached the
head. This is an RTL change after the freeze, made because ``v1`` shows
that without it no I/O cache can keep the result 0 check and the ownership
check together. The bench's I/O cache keeps the lines of result 1
completions, drops a line on a back-invalidate, and flags a completion
with result 0 for a line that it does not hold and, at the end of a run, a
line it holds that the filter no longer tracks. On a copy of the RTL
without the wait (``build/bench/nowait``) the collide run fails as
intended::

   ERROR cycle 3730: 2 back-invalidates sent ahead of earlier completions of their lines
   ERROR cycle 3736: rc1 tag 94 result 0 for line 0x357adf which the I/O cache does not hold
   ERROR cycle 4177: victim back-invalidate sent ahead of the victim's completion
   ERROR cycle 25359: the I/O cache holds line 0x3572de, which the filter no longer tracks

Not yet in the RTL
------------------

The RTL still holds a done miss entry for open forwards (commit
``df6d79b``) and does not implement the tainted-miss rule. The bench was
changed to the new rule (commit ``6b83a89``), and its parity run fails on
the present RTL, run ``tb3``::

   fail run/test=parity: BENCH FAIL, after: ERROR cycle 18160: rc1 tag 18
   line 0xd66 result 1, expected 2

The sign-off run of the routed slice, ``filter_slice/signoff_r4``, fails
its bench, coverage and mutants items on the same line.

The models are not connected to the RTL. The pipeline model does not bound
how long a done miss entry waits for its update while lookups keep writing
its macro.

Wait of a done miss entry (MF-7)
--------------------------------

Neither model bounds the wait, so the testbench measures it at the ports:
from the snoop-done's acceptance to the completion of its request,
counting only cycles in which every root port holds a completion credit.
Every run checks it against ``+update_bound`` (256 cycles by default,
4,096 in ``misspath``). The worst figure of each run, in Verilator (in
the simulator where it differs):

.. list-table::
   :header-rows: 1

   * - run
     - worst wait, cycles
   * - ``workload``
     - 88
   * - ``misspath``
     - 2,503
   * - ``latency``
     - 11
   * - ``collide``
     - 121
   * - ``table``
     - 154
   * - ``order``
     - 164 (163)
   * - ``parity``
     - 142 (141)
   * - ``core_reset``
     - 26 (22)
   * - ``reg_reset``
     - 19
   * - ``random +seed=1``
     - 20 (23)
   * - ``stress +seed=2``
     - 64 (99)

With the bound set too low the check fails, ``+test=workload
+update_bound=64``::

   ERROR cycle 536: rc1 tag 14 line 0x839 completed 88 cycles with credits
   after its snoop-done, over the bound of 64

The ``misspath`` figure is not a bound of the design. A copy of the bench
that printed every wait over 200 cycles showed 62 of them (seven or eight
in each slice), all from snoop-dones near cycle 500 whose completions left
between cycles 2,998 and 3,006, when the run's misses ended. A probe of
slice 1 over cycles 600 to 640 showed eight or nine done entries at all
times, every allocation writing presence macro 0, and one update started
every four cycles, of which every other one met a decision's write to the
same macro. The lowest numbered done entries are picked first, so the
oldest stay behind a steady backlog. A round-robin pick among the done
entries was tried in the RTL and gave 2,533 cycles, so it was not kept.
The wait is therefore bounded only by the length of a run of allocations
into one macro; review row MF-7 stays open, now at medium severity.

Function checks of the change
-----------------------------

On the RTL and testbench of these commits all eleven runs pass in
Verilator (about 13 s together) and in the simulator. The sign-off
command's function checks, ``signoff run signoff/snoop_filter.toml -j 4
--only lock,design,bench,coverage,mutants --out build/fn``, end
``SIGNOFF PARTIAL`` with every check that ran passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - 14 of 14 items
   * - bench
     - 15 of 15 items, 4.0 lookups a cycle, 3.661 with every port on all slices, latency 10 cycles
   * - coverage
     - lines 99.88% (848 of 849), branches 99.74% (384 of 385); not ``slice_lookup_queue.sv`` line 159
   * - mutants
     - 29 of 30 caught over all modules, 19 of 20 in control logic; survivors in ``top_reg_side.sv`` line 132 and ``top_root_port.sv`` line 300

One drawn mutant sat in the new wait (``binv_send`` stuck at 0 in slice 6)
and the ``table`` run caught it. Synthesis, layout and the timing of the
changed slice were not run, so the layouts and their figures in the README
predate this RTL.

Update guard in the pipeline model (MF-7)
-----------------------------------------

The slice's update guard (commit ``c20171a``, its ``hold`` registered in
``a028db3``) was put into the pipeline model with a limit of 2 write slots
instead of 32, together with an auxiliary count per entry of the write
slots that a done miss entry waits for its update to start and an
invariant that allows 5 (Protocol models document, section Update guard).
Each run below used 4 threads on a machine with a load average of about
20 from other runs.

.. list-table::
   :header-rows: 1

   * - copy of the pipeline model
     - states
     - run time
     - result
   * - guard, wait at most 5 write slots (``model/pipeline.m``)
     - 16,873,998
     - 280 s
     - no error
   * - guard, wait at most 4
     - 1,340,462
     - 14 s
     - invariant error, as intended
   * - guard computed but ``hold`` not given to the decision stage
     - 7,911,508
     - 117 s
     - invariant error, a wait of 6
   * - guard without the auxiliary count
     - 15,320,480
     - 232 s
     - no error

The copy without ``hold`` fails as follows::

   invariant "a done miss entry starts its update within the guard's bound" failed
   7911508 states, 23261935 rules fired in 117s.

Without ``hold`` the wait in the model is still limited by its six
lookups, so that copy exceeds the bound by one write slot only. The guard
more than doubles the pipeline model's state count (from 8,949,670), and
its run takes about five minutes on 4 threads, so the time limit of
``make model`` was raised from five to ten minutes.

Bound of the RTL
----------------

A first derivation of the guard's bound, 2L + 2(PT_DEPTH + 3) = 152 write
slots with L = ``UPDATE_AGE_LIMIT``, allows about one update a write slot
while ``hold`` is set. Reading ``slice_update``, ``slice_update_guard``,
``slice_decide`` and ``filter_slice`` gives two reasons why a hold can take
twice that. The macro that the update in flight writes cannot be read, so
updates of one macro start only every other write slot. The pick takes
the lowest numbered done entry, which need not belong to the snapshot, so
the snapshot's entries can come last among every entry open when ``hold``
rose. This derivation gave 206 write slots; a second one (record
``mf7_bound.rst``) found a case of about 207 and counts the two holds'
updates as at most M + L + 1, so the specification (section Update guard)
takes 210 write slots, counted as stated there.

A case above 152: entry E is done just after a snapshot of one entry X
is taken, every entry is on one macro, and X < Y < E in entry number.
Lookups allocate into that macro in every write slot of the count, so
nothing is updated. Under ``hold`` the 36 entries numbered below X, done
by then, and X are updated in 74 write slots. Y, also done, starts in the
write slot without a snapshot that follows, and the first allocation of
the next count cancels it. E and Y are taken into the next snapshot, and
lookups again allocate in each of its 32 write slots. Six of those misses
are done before ``hold`` rises with numbers below E, so Y and they go
first, and E starts after 15 more write slots:
32 + 74 + 1 + 32 + 15 = 154. This case was derived from the RTL and
was not run. The testbench has no directed test of it, and its
``misspath`` run, whose worst wait is 216 cycles with completion credits
(commit ``c20171a``), stays below it.
