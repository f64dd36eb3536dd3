ERR_INJECT cleared by an answered fabric snoop
==============================================

ERR_INJECT bit S must stay set until the next allocation in slice S, which
then stores its way with inverted parity (interface document, section
Registers). A fabric snoop to an untracked line of slice S cleared the bit
instead, so the allocation that followed stored good parity, a later snoop
of its set was answered and PERR_COUNT S stayed 0.

Cause and fix
-------------

``slice_decide`` computes ``req_alloc`` for every lookup, fabric snoops
included. ``miss_open``, ``touch`` and ``open_b_valid`` qualify it with the
request, but ``inject_used`` and ``new_good`` did not. A snoop that missed in
a set with an allocatable way therefore raised ``inject_used``. At the next
edge the slice set ``inject_latched`` and raised ``err_inject_used``, and the
top cleared the bit. Both now take ``req_alloc`` only for a request
(commit ``fc5588c``). For ``new_good`` the change is not visible, because a
snoop writes a presence word only when it hits, and a hit never allocates.

Every other use of ``req_alloc`` was checked for a snoop lookup. The write
enable (``write_way``) selects it only for a request, ``req_wait_any`` is read
only on the request branch of the queue outcome, and ``miss_open``,
``touch`` and ``open_b_valid`` carry the request qualifier. ``open_a_has_way``
did not: a forward opened by a bad way, in a set that also has an
allocatable way, stored a way flag of 1 in its entry. The flag is read only
for miss entries (by the update unit), so this had no effect at the ports,
and it is qualified in the same commit so that a forward entry carries no
way. The other request outcomes (``req_hit``, ``req_no_way``,
``req_wait_entry``, ``need_victim``, ``victim_tag``) are read only under the
request qualifier or through a select on ``s6_snoop``. A forward entry also
takes ``open_a_unsent`` and ``open_a_way`` from request logic, and neither is
read for a forward entry.

Test and runs
-------------

The bench run ``+test=err_inject +period_ns=1.052`` does the following in
each of the eight slices. It writes ERR_INJECT bit S, sends two fabric
snoops to untracked lines of slice S (the first in the set used next) and
reads ERR_INJECT after each. It then sends a snooped read that misses and
allocates a way in that set, reads ERR_INJECT (must be 0) and snoops another
line of the set. That snoop must be forwarded, and PERR_COUNT S must read 1.
The run is listed in the bench runs of both levels.

Every run used seed 1 for the simulator, three threads, and the kit's
standard-cell models for the clock gate and reset cells. On the RTL before
the fix (``b90786b``) the first failing line is::

   ERROR cycle 692: slice 0: ERR_INJECT reads 0x00 after answered fabric snoop 1, expected 0x01

Every slice then fails the same way. The snoop of the injected set is
answered (the model reports it as answered although its set holds a bad
way), and PERR_COUNT reads 0.

.. list-table::
   :header-rows: 1

   * - run
     - before (``b90786b``)
     - after (``fc5588c``)
   * - ``+test=err_inject +period_ns=1.052``
     - BENCH FAIL, 41 errors
     - BENCH PASS, 16 answers, 8 forwards
   * - ``+test=parity +period_ns=1.052``
     - BENCH PASS
     - BENCH PASS
   * - ``+test=table``, ``collide``, ``random +seed=1``, ``stress +seed=2`` (1.052 ns)
     - not run
     - BENCH PASS
   * - ``workload``, ``reg_reset`` (1.176 ns), ``throughput``, ``misspath``, ``latency``, ``order``, ``core_reset`` (1.052 ns)
     - not run
     - BENCH PASS, workload 4.000 lookups a cycle

The simulator exits with 0 in the failing run as well, since the bench
reports its errors as messages, so the verdict is the bench's last line.
The patches under ``tests/cases`` do not touch ``slice_decide.sv`` and all
still apply. The proofs of the sign-off's surviving mutants, whose slice
proofs read ``slice_decide.sv``, were run again on the fixed RTL
(``tests/cases/mutants/run_proofs.sh``, exit 0): every proof holds and
every control fails as it must.

Not checked
-----------

The slice-level bench (the synthesized slice in place of ``u_slice0``)
was not run, nor the sign-off's Verilator build and mutant check. The bench
was only linted in Verilator, with no warning at the new lines. The
reference model reads the line record of an untracked line when it checks
a forward caused by a bad way, and the simulator warns of the missing
entry (4 warnings in the parity run before and after the fix, 8 in the
err_inject run). The read returns 0, so the check still holds.
