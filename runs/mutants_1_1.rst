Surviving mutants of the sign-off at 8d359fa
============================================

The sign-off's mutant check inserts one fault at a time into the RTL as
Yosys reads it and runs the twelve bench runs on each copy. At commit
``8d359fa`` seven drawn mutants passed every run, five in slice modules
and two in the top's. Six are now answered by a bench case that fails on
them or by a proof that they cannot change the ports. The seventh moves
``reg_ack`` one ``reg_clk`` cycle earlier and nothing else that the bench
can see, and it stays a listed miss. The design is unchanged. Line numbers are those of ``8d359fa``. ``rtl/filter_slice.sv``
has since gained 15 lines, so each place was found by its text.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - answer
     - result
   * - ``b_slot[2]`` inverted
     - ``rtl/filter_slice.sv`` 302, the second lookup stage register
     - proof: every decision reads the slot loaded two edges before
     - proved by k-induction, control not proved
   * - ``u_req_queue.g_slot[7].u_slot.q[22]`` stuck at 0
     - ``rtl/slice_gated_reg.sv`` 20, request queue slot 7, slice line bit 22
     - ``table`` run, new case for the queue's storage
     - run fails on the mutant, passes unchanged
   * - ``u_array.lru_addr[2]`` stuck at 1
     - ``rtl/lru_ram.sv`` 10, address pin of the LRU macro
     - ``collide`` run, new case for the LRU word address
     - run fails on the mutant, passes unchanged
   * - ``u_pending.forward[24]`` stuck at 1
     - ``rtl/slice_pending_table.sv`` 135, kind decode of entry 24
     - ``collide`` run, new case with twenty victims held open
     - run fails on the mutant, passes unchanged
   * - ``u_pending.open_b_hit[1]`` stuck at 0
     - ``rtl/slice_pending_table.sv`` 84, victim open decode of entry 1
     - proof: no victim opens in entry 1
     - proved by k-induction, control not proved
   * - ``u_reg_side.done_match`` inverted in the logic of ``done_match_q``
     - ``rtl/top_reg_side.sv`` 132, the bridge's confirmation of the done toggle
     - none, listed as a miss
     - the equivalence check finds a difference (exit 1), no run fails
   * - ``older_q`` reset lost
     - ``rtl/top_root_port.sv`` 300, the FIFO entries' acceptance record
     - proof: every valid slot's record equals the reset design's
     - proved by k-induction, control fails

Line 300 of ``rtl/top_root_port.sv`` is the reset of the acceptance record
``older_q``. The check names the mutant by the net it holds at 1, the
``rst_n`` of a credit counter in the same root port, and the change is
that ``older_q`` loses its reset.

Why no run caught them
----------------------

The scoreboard already checked what the three killable survivors break.
It keeps the tree pseudo-LRU of every set and compares each victim
back-invalidate with the line of the predicted way, a back-invalidate
marked as forwarded must name an outstanding fabric snoop of its line, and
a filter snoop must be for a line that a waiting request asked for. The
runs did not reach the states in which the mutants differ:

- The LRU word is addressed by set bits 7:2, so a stuck address bit 2
  makes two sets that differ in set bit 4 share a word. Since the mutant
  survived, no run chose a victim in a set whose shared word the other set
  had touched.
- Victims take the highest free entry and misses the lowest, so a victim
  in entry 24 needs the sixteen entries above it open as victims, and no
  run opened a victim in entry 24.
- Slice line bit 22 is bit 14 of the line's tag. Every run used tags below
  8,000, so the bit was never 1, in slot 7 or elsewhere.

New bench cases
---------------

Three cases were added to existing runs, so the bench keeps its twelve
runs.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``collide``
     - victims in sets whose LRU words differ in one address bit
     - Set 65 of slice 0 and the six sets that differ from it in one of set
       bits 7:2 are filled way by way, set 65 hits way 5 and each other set
       way 0, and then each set takes one miss. Each victim must be the line
       of the predicted way. A shared word would point set 65 at way 6
       instead of way 0, for any LRU address bit stuck at either value.
   * - ``collide``
     - victims held at the I/O cache, down to the middle of the table
     - The I/O cache holds its dones while a full set of slice 4 takes
       twenty misses, so the victims stay open in entries 40 down to 21.
       Every victim back-invalidate must be a victim of the predicted line
       with snoop identifier 0, and exactly twenty must arrive.
   * - ``table``
     - every slot of one slice's request queue waits with its stored fields
       all ones
     - Ten snooped writes of rc3 on stream 63, with request tags 16,374 to
       16,383, go to the line of slice 5 whose slice line bits are all ones.
       The first misses with its snoop-done held, eight wait in the request
       queue and are looked up again from their slots. None may complete
       before the snoop-done, the first must end with result 1 and the
       other nine with result 0. A stored bit stuck at 0 looks up another
       line and sends a filter snoop for it.

The reference model gained two checks. It counts the victims whose line
its pseudo-LRU tree predicted, and both ``collide`` cases fail unless every
one of their victims was predicted, so a set that loses its exact
prediction cannot let a case pass unchecked. It also checks that the entry
number of every filter snoop and back-invalidate tag lies below
``PT_DEPTH``.

Proofs
------

``b_slot[2]`` inverted
~~~~~~~~~~~~~~~~~~~~~~

``b_slot`` is loaded at each edge that ends a ``phase_w`` cycle and
otherwise holds its value. The check inverts the register's output where
every reader sees it, including its own hold path, so the stored bit flips
at each edge without a load and the output is right in every second cycle.
This form was found by simulation: with a plain inversion
(``controls/b_slot_bit2_plain.patch``) eleven of the twelve runs fail,
and with the inverter on the output seen by the hold path
(``b_slot_bit2_inverted.patch``) all twelve pass. The decision reads
``b_slot`` only in the ``phase_w`` cycle after the one hold edge that
follows the load, when the two inversions cancel. The proof runs on the patched copy and shows that at
every decision (``phase_w`` and ``b_valid``) ``b_slot`` equals the slot that
was loaded two edges before. ``b_slot`` reaches only ``ret_slot``, which both
lookup queues take only with ``ret_valid``, the decision step, which was
read in the RTL.

``open_b_hit[1]`` stuck at 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A victim opens only with four free entries (``r_free_victim``), and in the
same step the compare stage registers the highest free entry
(``r_free_high``), which is then 3 or above. The proof runs on the patched
copy and shows that the decision never opens a victim in entry 1. Until the
original's decode of entry 1 first differed from the stuck value, the two
designs would hold the same state, so they never differ.

``done_match`` inverted (listed miss)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side raises ``reg_ack`` once the synchronized done toggle has
matched its request toggle in two register cycles running, so that a toggle
seen for one cycle only, while the core half goes down, is not taken. The
mutant loads ``done_match_q`` with the inverse of ``done_match``
(``controls/done_match_inverted.patch``), so the match counts in its first
cycle. The equivalence checker finds the two designs different at
``reg_ack`` (NOT-EQUIVALENT, exit 1). Read from the RTL, the only effect in
simulation is that ``reg_ack`` rises one ``reg_clk`` cycle earlier with the
same read data. The done toggle and ``core_up`` fall at the same core edge
and pass through synchronizers of equal depth, so in simulation of the RTL
the match never lasts a single cycle, and the bench may not reach inside the design to skew them. The
interface document fixes no latency for the register port. No run can
therefore tell the mutant from the design, and it is listed as a miss.

An earlier reading of the survivor, ``done_match_q`` set to 1 in the reset
branch (``done_match_reset_inverted.patch``), is equivalent. The reset
branch also sets ``state_q`` to IDLE, ``done_match_q`` is read only in BUSY, and the cycle in IDLE after every
reset loads it from ``done_match``, which is 0 outside BUSY. The
equivalence checker compared the register side as read by synthesis with
the patched copy read into gate cells, both from a reset of four register
clocks on ``rst_n`` and ``port_rst_n``, and found them equivalent. The
sign-off's own wording, in the run below, shows that the drawn mutant is
the inversion.

``older_q`` reset lost
~~~~~~~~~~~~~~~~~~~~~~

A slot's record is written whenever the slot is written, and its valid bit
rises at the same edge, so after a reset no valid slot holds a stale
record. The proof runs on the patched copy beside a record kept as the reset
design keeps it, and shows that the read and write pointers are one-hot and
every valid slot's record equals the reset one. The record is read only
through the head slot's held and blocked terms and the slot offers, each
gated by the slot's valid bit, which was read in the RTL. The equivalence
checker was tried first on the root port and its patched copy and ended
without an answer after 458 s (exit 2, no relation between the registers
found); a second attempt with registers that no reset sets chosen after the
reset was stopped from outside before it ended.

How the proofs are made
~~~~~~~~~~~~~~~~~~~~~~~

The three induction proofs use SymbiYosys (k-induction, depth 4, Yices)
on a proof module that instantiates the patched copy and reads its
internal signals (``tests/cases/mutants/slice_proof.sv`` and
``root_port_proof.sv``). They hold ``scan_en`` at 0 and judge from the first
reset on. ``proof_stand_ins.sv`` replaces the clock-gated registers with
enable flops, gives the SRAM macros free read data and lets the root port's
FIFO entries load on every step. No proved property reads the macros' data
or those entries, so the free values only widen what is proved. Each proof
has a control, a copy with a change that does alter behaviour, on which it
must not pass:

.. list-table::
   :header-rows: 1

   * - proof
     - control
     - control's result
   * - no victim in entry 1
     - ``victim_without_reserve``: a victim opens with one free entry
     - induction fails, UNKNOWN (exit 4)
   * - decision reads the loaded slot
     - ``b_slot_bit2_plain``: the plain inversion
     - induction fails, UNKNOWN (exit 4)
   * - valid slots keep the reset record
     - ``older_record_bit_lost``: a new record drops one slot
     - base case fails (exit 2)
   * - register side equivalent with ``done_match_q`` set to 1 at reset
     - ``done_match_inverted``: ``done_match_q`` takes ``!done_match``, the drawn survivor
     - NOT-EQUIVALENT (exit 1)

The controls of the slice proofs end UNKNOWN rather than with a trace,
because a lookup needs the 256 cycles of initialization, far beyond the
depth of the base case.

Commands and results
--------------------

``tests/cases/mutants/run_proofs.sh`` (55 s, exit 0)::

   open_b_hit1_stuck0: proved
   victim_without_reserve: not proved (exit 4), as a control must
   b_slot_bit2_inverted: proved
   b_slot_bit2_plain: not proved (exit 4), as a control must
   older_reset_lost: proved
   older_record_bit_lost: not proved (exit 2), as a control must
   done_match_reset_inverted: proved
     Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, ...
   done_match_inverted: not proved (exit 2), as a control must
     Verdict: NOT-EQUIVALENT (exit 1)

``THREADS=4 tests/cases/mutants/run_cases.sh`` (24 min with four builds, exit 0)::

   unchanged: collide passed
   unchanged: table passed
   lru_addr2_stuck1: collide failed as it should
   ERROR cycle 25907: victim back-invalidate for line 0x70b208, expected line 0x708208 of set 65 in slice 0
   ERROR cycle 26011: victim back-invalidate for line 0x709288, expected line 0x70a288 of set 81 in slice 0
   forward24_stuck1: collide failed as it should
   ERROR cycle 26975: forwarded back-invalidate for line 0x743504 id 0 matches no outstanding fabric snoop
   ERROR cycle 27126: held victims: 19 of 20 victim back-invalidates seen
   req_slot7_bit22_stuck0: table failed as it should
   ERROR cycle 2692: filter snoop for line 0xfffdfffffd without a waiting snooped request
   ERROR cycle 2830: rc3 tag 16382 result 1 for line 0xfffffffffd without a finished filter snoop for it

On the stuck LRU address bit the shared word pointed set 65 at way 6 (tag
3606) instead of way 0 (tag 3600), as the case intends. The runs were made
on commit ``2ae6753``.

All twelve runs of ``design.json`` pass in Verilator on the new bench
(bench run ``newtb``, each run built as the sign-off builds it), and
``collide`` and ``table`` pass in the simulator as well. Only those two runs
changed:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - victims before
     - victims after
   * - ``collide``
     - 25,385
     - 27,156
     - 139
     - 166
   * - ``table``
     - 2,669
     - 2,857
     - 1
     - 1
   * - all twelve, CPU time in Verilator
     - 24.4 s
     - 24.6 s
     -
     -

The other ten runs end on the same cycle as before, ``throughput`` among
them, so its random sequence and its means are unchanged.

Mutant check at this commit
---------------------------

The sign-off's function checks were run on the new bench
(``signoff run signoff/snoop_filter.toml -j 4 --only design,bench,mutants``,
folder ``build/signoff_mutants/snoop_filter``, 22 min)::

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 1359 s
     note: survivor 24 (all): rtl/slice_update_guard.sv:35: u_slice1.u_guard.snap_any stuck at 1 as the
           condition of 'snap_any ? (snap & pt_done) : pt_done', in the logic of u_slice1.u_guard.snap
     note: survivor 25 (all): rtl/top_reg_side.sv:132: u_reg_side.done_match inverted in
           'if (!rst_n || !run) begin', in the logic of u_reg_side.done_match_q
     note: survivor 96 (control): rtl/top_root_port.sv:300: g_root[0].u_root_port.g_copy[0].u_arb.g_credit.
           u_credit.rst_n stuck at 1 in 'older_q[i] <= '0', in the logic of g_root[3].u_root_port.older_q

The draw has moved since ``8d359fa``, and none of the five slice survivors
was drawn again. Of the three survivors, ``older_q`` is proved above and
``done_match`` is the listed miss. ``snap_any`` in the update guard, which
commit ``c20171a`` added, is new and was not looked at here.

The update guard's survivor at release 1.1
------------------------------------------

The sign-off of run ``r11`` (commit ``c078464``) drew a survivor in the
guard as it now stands, whose ``hold`` is a register of its own
(``a028db3``)::

   9,all,survived,,"rtl/slice_update_guard.sv:31: u_guard.snap_any stuck at 0 as the condition of
   'snap_any ? (snap & pt_done) : pt_done', in the logic of u_guard.snap_next"

With the condition stuck at 0 the snapshot is the set of done miss entries
in every cycle (``tests/cases/mutants/snap_any_stuck0.patch``): the age
counts while any entry is done, younger ones too, and ``hold`` stays until
no entry is done. The guard then holds earlier and longer than the
specification's section Update guard says, and the waits only get shorter.
A copy of the bench that counted the cycles with ``hold`` set, made for
this reading and not kept, ran all twelve runs on the design and on the
mutant:

.. list-table::
   :header-rows: 1

   * - run
     - cycles with hold, design (slices 0 to 7)
     - cycles with hold, mutant
     - longest wait with credits, design / mutant
   * - ``workload``
     - 0 in every slice
     - 14, 21, 34, 21, 21, 21, 21, 21
     - 88 / 68 cycles
   * - ``throughput``
     - 9, 0, 0, 60, 0, 9, 0, 0
     - 90 to 139 in each slice
     - 105 / 65 cycles
   * - ``misspath``
     - 103 to 133
     - 131 to 145
     -

Every figure of every run stayed the same on the mutant (4.000 lookups a
cycle in both workload patterns, 1.000 filter snoops a cycle, latency 10),
so nothing at the ports tells it from the design within the bench's checks:
the extra holds cost a few lookups a retry. The test that kills it is the
update guard check (``tb/checks/guard_checks.sv``, ``make guard-check``),
which states the specification's two rules on ``hold`` from the guard's
inputs alone, without its snapshot or age:

- ``hold`` is set only when a miss entry has been done without a break
  through 32 write slots counted outside hold;
- once set, ``hold`` ends in the cycle after every entry that was done when
  it was set has closed.

Like the credit check, it is bound into the design, because the sign-off's
bench may not reach inside it; so the sign-off's mutant check does not run
it, and a new draw of this mutant there would survive again.
``tests/cases/update_guard/run_checks.sh`` builds each copy in Verilator
as the sign-off builds the bench, with the checks bound into every slice's
guard. The copy without a patch passes all twelve runs; each faulty copy
must fail its run on the rule it breaks. Run ``guard_check`` (commit
``e2eb698`` with the check's files of the next commit, ``THREADS=2``, about
35 minutes under load, exit 0)::

   unchanged: +test=workload passed with the update guard checks
   ... (all twelve runs passed)
   snap_any_stuck0: workload failed as it should
   [596000] %Error: guard_checks.sv:41: Assertion failed in sf_tb.dut.u_slice7.u_guard.u_guard_check:
     update guard: hold set while the longest done miss entry has waited 12 write slots, under the limit of 32
   hold_at_once: workload failed as it should
   [500000] %Error: guard_checks.sv:41: Assertion failed in sf_tb.dut.u_slice0.u_guard.u_guard_check:
     update guard: hold set while the longest done miss entry has waited 0 write slots, under the limit of 32
   hold_kept_while_done: misspath failed as it should
   [616000] %Error: guard_checks.sv:46: Assertion failed in sf_tb.dut.u_slice4.u_guard.u_guard_check:
     update guard: hold kept after every entry done at its start has closed

``hold_kept_while_done`` (``tests/cases/update_guard/checks``) starts
``hold`` as the design does but keeps it while any entry is done, so the
second rule is seen failing on its own; the mutant fails the first rule
first, since the simulator stops at the first failed assertion.

Not checked
-----------

- The update guard's survivor is killed only by the project's own guard
  check, bound into the design, not by a run of the sign-off's bench;
  the earlier draw's ``snap_any`` stuck at 1, on the guard before
  ``a028db3``, was not tried on the present guard.
- The form of the ``b_slot`` mutant is inferred from which patched copy
  passes every run, because the check's report at ``8d359fa`` is not in the
  repository.
- The ``b_slot`` and ``older_q`` proofs end in a step taken by reading the
  RTL: which signals read the mutated register.
- The proofs hold ``scan_en`` at 0, as the check's own rule for clock gate
  test pins does.
- The completion credit counter at the top with a lost reset, which the
  survivor's first description named, was not examined.

The pending table's survivor at release 2.0.2
---------------------------------------------

The sign-off of run ``r27`` (commit ``ff772e1``) reported one new survivor
at the slice::

   23,all,survived,,"rtl/slice_pending_table.sv:96: the value after 'if (open_a_hit[e]) begin' stuck at 1 in
   'if (!rst_n) begin', in the logic of u_pending.unsent"

The check's mutated netlist in ``r27``'s build shows where the fault sits.
The next value that the open, close and sent branches give one flag is
ORed with the mutant's select ahead of the AND with the slice's reset
register, which samples ``core_rst_n``::

   assign _05197_ = _04367_ | _05339_[23];
   assign _04376_ = _02820_ & _05197_;
     _03210_ <= _04376_;

The reset still clears the flag, and from the first edge after reset the
flag is 1. The flop is ``unsent[40]``, the flag of the last entry, since
its open branch compares ``r_free_low`` with 40 and it is the top bit of
the vector that the filter snoop request reads. The survivor is therefore
not a reset value of 1 but a flag held at 1 in every cycle after reset.
``tests/cases/mutants/unsent_reset_set.patch`` writes it in the RTL.

``unsent`` is read in two places, both gated by an open miss entry: the
filter snoop request (``pt_open & pt_miss & pt_unsent`` in
``rtl/filter_slice.sv``) and the done update of the pending table. Entry 40
never holds a miss. A miss opens in ``r_free_low`` and needs
``r_free_miss`` (three free entries), or ``r_free_victim`` (four) when it
takes a victim, and all three registers are loaded from the same table
state, in which the lowest of three free entries is 38 or below. Entry 40
takes only forwards, which need one free entry, and victims, which open in
the highest free entry, and the flag of neither is read. Note that the open
term alone does not hide the mutant, because entry 40 is open with its flag
set whenever it holds a victim or a forward.

The proof runs on the patched copy beside a set of flags kept as the
unchanged pending table keeps them, updated from the copy's own opens,
closes and filter snoop picks. It shows that no open miss entry has a flag
that differs from the kept one, and that the filter snoop pick is the
lowest entry of the request built from the kept flags. Two steps are
proved with it: ``r_free_low`` is never 40 while ``r_free_miss`` or
``r_free_victim`` is set, and entry 40 never holds an open miss. Until a
read of ``unsent`` first differed, the copy and the unchanged design would
hold the same state apart from ``unsent[40]``, so they never differ at the
ports.

.. list-table::
   :header-rows: 1

   * - proof
     - control
     - control's result
   * - every read of ``unsent`` sees the unchanged flags
     - ``unsent_request_without_open``: the survivor with the open term
       taken off the filter snoop request
     - base case fails at step 2 (exit 2), where the closed entry 40, of
       the miss kind since reset, is picked
   * - every read of ``unsent`` sees the unchanged flags
     - ``unsent_entry38_stuck1``: the survivor moved to entry 38, the
       highest entry that a miss can take
     - induction fails on both reads, UNKNOWN (exit 4)

Both controls carry the survivor. Without it, a flag left at 1 when a
victim opens or a request without the open term changes nothing, because
no victim's flag is read and every closed entry of the unchanged design
has its flag clear.

The sign-off sets a mutant aside when its own proof shows that no output
changes. In the working build's sign-off of 23:37 on 2026-12-22, made
during release 2.0.1, the same draw (the same netlist lines and select bit)
was set aside after the check's PDR run proved it in 2.55 s
(``Property proved``). In ``r27`` the same command's log ends at frame 2
after 1.58 s of PDR, without a verdict, under the check's limit of 15 s of
CPU time. The verdict changed because the check's proof did not finish on
the slice of 2.0.2, not because the mutant changed. ``r25``'s own build is
no longer on disk.

Commands and results
~~~~~~~~~~~~~~~~~~~~

``tests/cases/mutants/run_proofs.sh`` with its output folder outside the
checkout (46 s, exit 0), lines of the three new rows::

   unsent_reset_set: proved
     summary: successful proof by k-induction.
   unsent_request_without_open: not proved (exit 2), as a control must
     summary: engine_0 (smtbmc yices) returned FAIL for basecase
   unsent_entry38_stuck1: not proved (exit 4), as a control must
     summary: engine_0 (smtbmc yices) returned FAIL for induction

Each of the three took 6 s, and the other eight rows ended as before. On
scratch copies, not kept, the same proof passed on the RTL without a patch
and on the first reading of the survivor, ``unsent`` reset to 1 in every
entry.

.. list-table::
   :header-rows: 1

   * - survivor at the slice in ``r27``
     - before
     - after
   * - ``unsent[40]`` held at 1 after reset
     - survivor, no answer
     - proved unable to reach the ports, two controls not proved
   * - ``run_proofs.sh``
     - 8 rows, 55 s
     - 11 rows, 46 s

Not checked:

- That ``unsent`` has no readers but the two above was read in the RTL and
  in the mutated netlist, where the flop feeds only the done update of
  entry 40, the request vector and its own hold term.
- No trace shows the entry-38 control at the ports. That a miss can open
  in entry 38 is read from the RTL, and it needs 38 open entries below it
  after the 256 cycles of initialization, far beyond the depth of the base
  case.
- The proof holds ``scan_en`` at 0.
- The sign-off's mutant check was not run again. It does not read these
  proofs, so a new draw of this mutant can survive again.
- No bench case was added, since no run can tell the mutant from the design.
- Why the check's PDR run no longer ends within its limit on the slice of
  2.0.2 was not traced. Neither sign-off kept the model that PDR read.
