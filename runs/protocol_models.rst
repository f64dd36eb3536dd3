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

Open (M11)
----------

An I/O cache that drops the fill of every request for the line
outstanding at the back-invalidate, not only of requests already looked
up, still fails, run ``model/seed/any_fill``::

   Assertion failed: any_fill.m:382.5-88: request completes as held but the
   I/O cache does not hold the line
   396848 states, 1520334 rules fired in 4s.

The interface does not say which fills are still to come, and an I/O
cache cannot tell a request looked up before the back-invalidate from one
looked up after it. This is open. It needs a narrower statement of the
I/O cache's duty, or a rule in the filter that taints a miss whose
request was accepted before a forward of its line was decided.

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
