Snoop filter specification
==========================

The snoop filter (``snoop_filter``) tracks the lines held by the I/O die's
I/O cache. Each snooped DMA request from the four root complexes is looked
up to decide whether the cores must be snooped, and each fabric snoop is
looked up so that it reaches the I/O cache only when the cache may hold the
line. The filter is built as eight copies of one hardened slice
(``filter_slice``), each owning one eighth of the lines, under a flat top
level that holds the input FIFOs, the request crossbar, the stream ordering
tracker, the output arbiters and the register port. It runs at 950 MHz
(1.052 ns) on ASAP7 with RVT and LVT cells only, and the same layout serves
the 850 MHz grade (1.176 ns). It holds 221,331 cells
at synthesis (planned at about 209,000) and 40 SRAM macros. What is seen
at the ports and registers is specified in the Snoop filter interface
document, which this specification does not repeat. The protocol checks are described in the
Protocol models document and the findings of the reviews in the Design
review document.

Addresses and memories
----------------------

The address split is given in the interface document, section Addresses.
A slice sees only its own lines, so it carries the line address without the
three slice bits. This slice line (``SLINE``, 37 bits) is address bits 45
to 9, with the set in bits 7:0 and the tag in bits 36:8.

Each slice contains five single-port macros, so the filter contains 40.

.. list-table::
   :header-rows: 1

   * - macro
     - in a slice
     - size (um)
     - word and address
     - content
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 64 bits, addressed by the set
     - presence array, two ways a word
   * - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.0
     - 28 bits, addressed by set bits 7:2
     - tree pseudo-LRU, four sets a word

The four presence macros and the LRU macro take 2,897 um2 in a slice. The
macros have no write mask, so every change is a read of the whole word
followed by a write of the whole word. They are used only through the
``presence_ram`` and ``lru_ram`` wrappers. The kit's model of
``fakeram_256x64`` ORs written data into the array and the kit has no model
of ``fakeram7_64x28``, so the project simulates both with its own models.

Presence macro m holds ways 2m (bits 31:0) and 2m+1 (bits 63:32) of every
set. Each way is laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits of a way
     - field
   * - 28:0
     - tag (slice line bits 36:8)
   * - 30:29
     - state (0 invalid, 1 pending, 2 valid, 3 is never written)
   * - 31
     - parity, the XOR of bits 30:0, so that a good way has even parity over all 32 bits

The all-zero word therefore holds two invalid ways of good parity, which is
the value written at initialization.

Set s uses bits 7k+6 to 7k of LRU word s[7:2], where k is s[1:0]. The seven
bits form a binary tree over the eight ways, and a bit of 1 points to the
upper half of its subtree.

.. list-table::
   :header-rows: 1

   * - tree bit
     - chooses between
   * - 0
     - ways 0 to 3 and ways 4 to 7
   * - 1
     - ways 0 and 1 and ways 2 and 3
   * - 2
     - ways 4 and 5 and ways 6 and 7
   * - 3, 4, 5, 6
     - way 0 and 1, 2 and 3, 4 and 5, 6 and 7

The tree points to the way reached by following the bits from bit 0. A
touch sets every bit on the path of the touched way to point away from it.
A request that hits touches its way, and so does an allocation. Fabric
snoops never touch the tree. An LRU write merges the set's own 7 bits into
the newest copy of the word, so the other three sets are written back
unchanged.

The merge is written as four constant part-selects, one for each set of
the word, of which set bits 1:0 enable one. Written as a single
part-select at a variable offset, it came back from synthesis as a select
of the 7-bit tree at a negative offset, which the simulator returns as
zeros. The design as read for synthesis then lost every LRU touch and
chose the wrong victim in a shared LRU word. The sign-off's mutant check
found this, because its bench run on that design failed the ``collide``
run before any mutant was applied.

After ``core_rst_n`` ends, each slice writes zeros to all four presence
macros at each of the 256 set addresses, and to the 64 LRU words in the
first 64 of those cycles. It then raises ``init_done``, and no lookup is
made before.

Function
--------

The outcome of each request, fabric snoop, snoop-done and I/O cache done is
given in the interface document, sections Normal operation, Ordering, and
Parity and errors. The rules below are those that are not visible at the
ports on their own.

A pending entry holds a line that is in transition, and every lookup
matches its line against all open entries.

.. list-table::
   :header-rows: 1

   * - kind
     - opened by
     - closed by
     - holds
   * - miss
     - a snooped request that misses (with or without a way)
     - its presence write after the snoop-done, or the completion alone when it has no way
     - line, way if any, the request's tag, port, stream and write bit, a done flag, an unsent flag for its filter snoop, a tainted flag
   * - victim
     - the allocation that evicts a valid line
     - the I/O cache's done of the victim's back-invalidate
     - line
   * - forward
     - a fabric snoop that hits, matches a victim or forward entry, or finds a bad-parity way in its set
     - the I/O cache's done of the forwarded snoop
     - line and snoop identifier

An entry's number is its tag on the fabric and at the I/O cache (with the
slice number above it). A filter snoop that cannot be sent at once waits in
its entry, and a back-invalidate waits in the slice's queue of entry
numbers, so the lookup pipeline never waits for an output credit after its
decision. Back-invalidates leave a slice in the
order in which their entries were opened, kept by a queue of entry numbers
that is as deep as the table. Because all back-invalidates for one line come
from one slice, they reach the I/O cache in the order they were decided.

A back-invalidate also leaves only after the completions that its slice
decided before it. When an entry number reaches the head of the queue, the
slice loads a counter with the number of its completions that the top has
not yet taken (at most ``CPL_DEPTH`` plus ``TOP_CPL_FIFO_DEPTH``, 10), and
counts it down on each completion credit. The head leaves when the count
is zero. A completion credit returns two edges after the root port took the
completion, so the completion is on ``rcN_cpl_*`` before the
back-invalidate can reach ``ioc_binv_*``. Since no request for a line
completes with result 0 or 1 while a victim or forward entry of it is open,
the I/O cache sees the fills and back-invalidates of a line in decision
order and can apply each back-invalidate to the fills it has seen (case M11
of the protocol models). The wait costs eight flip-flops a slice and delays a
back-invalidate only while completions of its slice wait for root port
credits.

A miss opens its entries (the miss entry, and a victim entry when it evicts
a valid line) only while at least two entries stay free afterwards. A miss
with a victim therefore needs four free entries and a miss without one needs
three. The reserve is kept for forward entries. A fabric snoop that needs an
entry must never wait for a snoop-done, because the fabric may be holding
that snoop-done until its own snoop has been answered. With the reserve, a
full table always holds at least two victim or forward entries, and these
close on I/O cache dones, which never wait on the filter. A forward that
finds no free entry waits in the slice's snoop queue until any entry closes.
The message model shows that a reserve of one entry is needed. Two are kept,
and the table depth must be at least two plus the reserve, which an
elaboration check of the slice enforces.

A snoop-done marks its miss entry done in the cycle after it reaches the
slice. The entry stays open until its presence write (pending to valid) has
been made. A fabric snoop or request that matches a done entry waits until
the entry closes and is then looked up again, so it finds the valid way and
is never answered "not present" for a line that the I/O cache now holds. The
completion of a miss (result 1, or result 2 for a miss without a way) is
sent when the entry closes.

A fabric snoop to a set that holds a way of bad parity is forwarded even
when it matches a miss entry whose snoop-done has not arrived, as the row
order of the interface document requires. The forward then opens beside
that miss entry and taints it. The snoop-done update of a tainted entry
writes its way invalid and completes the request with result 2, without
waiting for the forward's done. The forward's back-invalidate can reach
the I/O cache before or after the fill, so the line is left untracked and
the grant that the snoop-done gave is withdrawn by the result. A taint
decided while the entry's update is in flight still applies to that
update. A victim entry never opens beside a miss entry of its line,
because the victim is a valid way of good parity and the miss found none
for its line. Both rules come from counterexamples of the message model
(see Protocol models).

Slice micro-architecture
------------------------

After initialization a phase bit alternates every cycle, so that the
macros take a read slot and a write slot in turn. A slot is named by the
edge at which the macros capture their pins, and the pin registers are
loaded one edge earlier. A lookup (a request or a fabric snoop) reads all
four presence macros and the LRU macro in a read slot. Its writes (at most
one presence macro and the LRU macro) are made in the first write slot after
its decision. A slice therefore takes one lookup every two cycles.

The table counts edges from the clock edge that accepts a request at its
root port (edge 0). Each row names the register that the edge loads for a
snooped request that meets no contention.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - root-port input FIFO entry, with the target slice decoded from the arriving address
   * - 1
     - request register beside the target slice (round-robin choice among the root FIFO heads)
   * - 2
     - slice input register
   * - 3
     - macro address and enable registers of a read slot (edge 4 when edge 3 does not precede a read slot)
   * - 4
     - macro read (the macros' own output registers)
   * - 5
     - read data stage: words merged with the write made in the same write slot, parity of every way, set matches for the bypass
   * - 6
     - compare stage: bypass multiplexers, eight tag compares with their state decode, hit and victim encoders, pending-table line compare, free-entry count
   * - 7
     - decision stage: write record, pending-table changes, queue outcome and the slice output registers
   * - 8
     - top-side FIFO head beside the slice
   * - 9
     - snoop channel output register, after the half-band and port arbitration made in one cycle

The compare stage is the critical stage of the slice. Parity and the set
matches of the bypass are computed a stage earlier, so the compare stage
holds only the bypass multiplexers, the compares and the encoders. The
corrected table match, the hit, victim and allocation choices and the write
data are made in the decision stage. The first synthesis put the worst
path into the compare stage and the queue state. At the synthesis estimate
the present RTL misses the clock by 2.2 ps on the snoop queue state (see
Sizing), and the routed slice meets it with 73.7 ps (see Timing budgets).

Same-set bypass
~~~~~~~~~~~~~~~

A lookup L reads its words at edge 4 and decides at edge 7. Every write
that its read missed and that was decided before its decision is taken from
the bypass. Decisions come every two cycles and each is written two edges
after it, so two earlier lookups can be unwritten at L's read.

.. list-table::
   :header-rows: 1

   * - lookup
     - read
     - decision
     - write
     - seen by L
   * - L-3
     - -2
     - 1
     - 3
     - in the macro before L's read
   * - L-2
     - 0
     - 3
     - 5
     - merged in the read data stage, from the write pins of that slot
   * - L-1
     - 2
     - 5
     - 7
     - from the held decision record, in the compare stage
   * - L
     - 4
     - 7
     - 9
     -

A snoop-done update that writes in the slot of edge 5 is merged in the read
data stage like L-2, and one that writes at edge 7 is taken in the compare
stage from the update's own registers, with the state that the update
writes (valid, or invalid for a tainted entry). A presence write always
carries a whole, correctly built word, so the newest write to a word
replaces the older ones. An LRU write instead merges its own set's 7 bits into the
newest copy of the word, because four sets share it. The selects are
registered with the compare results, so the decision stage builds the other
way of the word and the victim's tag from the same sources.

Pending-table match
~~~~~~~~~~~~~~~~~~~

The pending table is held in flip-flops. In the compare stage (cycle 6) the
lookup's line is compared with every entry of the live table, which already
holds the entries opened by the previous decision at edge 5, and the match
vector is registered. In the decision stage it is masked with the live open
bits and read together with the live kind and done bits, so every close and
done mark written at edge 6 is taken into account. No entry can open at
edge 6, because decisions are made only at every other edge. Changes written
at edge 7 are ordered after the lookup.

A lookup that decides to wait for one entry is made ready at once if that
entry closes at its decision edge. A lookup that waits for any entry (a
full set or too few free entries) takes its free count from the compare
stage, so it is made ready if any entry closes at its decision edge or at
the edge before. The I/O cache's done wakes waiting lookups from the
slice's input register, in the cycle in which its entry closes. It does not
check that the entry is open, because that check is too late for the queue
state. A needless wake costs one more lookup, which waits again.

Snoop-done updates
~~~~~~~~~~~~~~~~~~

Updates without a lookup never take a read slot. A snoop-done marks its
miss entry done one cycle after it reaches the slice. In a cycle before a
write slot, the update unit picks the lowest numbered done miss entry whose
macro is not written in that slot, and starts it only with room for its
completion. It reads that one presence macro in the
write slot, builds the new word in the next cycle and writes it in the
following write slot, closing the entry at that edge. If a decision made
meanwhile writes the same macro in that slot, the update is cancelled and
the entry is picked again later. The update of a tainted entry writes its
way invalid, with the tag kept and the other way of the word as read, and
completes with result 2. A forward of the line decided while the update is
in flight taints it as well. If the way that the update would write has
bad parity, nothing is written, the entry closes and the request completes
with result 1, or 2 if the entry is tainted. An entry without a way closes
without a write and completes with result 2. An I/O cache done changes no
array word.

Lookups decide in the cycles that load the pins of a read slot, and updates
build their words in the cycles that load the pins of a write slot, so the
two never decide in the same cycle, and the bypass covers the gap between
them.

Update guard
~~~~~~~~~~~~

Lookups that keep writing one presence macro can keep its done miss
entries from their updates, because an update is not started, or is
cancelled, in a write slot in which a decision writes its macro. The update
guard bounds that wait. In a cycle in which it holds no entry, the guard
takes the slice's done miss entries as its snapshot. It drops each of them
as it closes and counts the write slots while any is left. When the count
reaches ``UPDATE_AGE_LIMIT`` (32), ``hold`` is set, and it stays set until
the last entry of the snapshot has closed. The count restarts from zero
with the next snapshot.

While ``hold`` is set the decision stage finds no free entry for a miss, a
victim or a forward. No lookup opens an entry, and so none writes a
presence macro. Requests that hit and fabric snoops that are answered, or
that wait for a done miss entry, are decided as usual. A lookup that would
have opened an entry waits for any close, as when the table is short of
free entries, and is looked up again once it is woken. ``hold`` is a
register of the guard, computed from the guard's next state, so it reaches
the decision stage through one gate.

The bound below is counted in write slots. A write slot outside ``hold``
always counts, and one under ``hold`` counts only if the slice has room for
a completion in the cycle before it, because an update starts only with
that room. With L = ``UPDATE_AGE_LIMIT`` (32) and M = ``PT_DEPTH`` minus
the reserve (39), the most miss entries that can be open at once, the
update of a done miss entry E starts within

   W = 2L + 2 + 2(M + L + 1) = 210 write slots

of its snoop-done (420 cycles if every write slot counts). The bound
rests on these properties of the RTL.

1. Under ``hold`` no entry opens, so the entries updated during one hold
   were open when it was set, at most M of them. The decision made in the
   write slot before ``hold`` rises can still write, and it can cancel one
   update that started before; no later update is cancelled or kept out
   by a decision.
2. The pick takes the lowest numbered done miss entry, which may have
   become done after the snapshot was taken, so the snapshot's entries can
   be the last ones updated.
3. Updates of one macro start at most every other write slot, because the
   macro written by the update in flight cannot be read. In every counted
   write slot under ``hold`` an update starts, or the update in flight
   closes its entry, or both. A hold with D updates up to E's own start
   therefore lasts at most 2D counted write slots.
4. If E becomes done just after a snapshot S1 without E was taken, E waits
   for L write slots and for the hold of S1 (D0 updates). For one write
   slot after that hold the guard holds no entry, and it then takes E into
   its next snapshot S2, which waits L write slots, and its hold updates
   D1 entries up to E's start. The hold of S1 finds at most the M open
   miss entries; the hold of S2 finds those left and the L + 1 that can
   open, one a write slot, between the two holds. So D0 + D1 is at most
   M + L + 1 (72), and W = L + 2 D0 + 1 + L + 2 D1 + 1.

Two derivations were made from the RTL: one gave 206 write slots, counting
the two holds' updates other than E as at most M - 1 + L; the other found
a case of about 207 (below) and counts D0 + D1 as above, so 210 is the
figure taken here and in the testbench's check.

If E is in the first snapshot that follows its snoop-done, the bound is
L + 2(M - 1) + 1 (109 write slots). A case that comes near the full bound
has every entry on one macro and lookups that allocate into that macro in
every write slot of both counts: the hold of S1 updates about 38 entries in
75 slots, the snapshot's last; the 32 misses opened during the count of S2
take freed low numbers and are done before its hold begins, so about 33
entries go ahead of E in that hold, and E starts after about
32 + 75 + 33 + 67 = 207 write slots. No run drives this case.

While ``hold`` is set a slice opens no entry. A hold lasts at most
2M + 1 (79) counted write slots, the updates of every entry open when it
rose and the decision slot after the last close. A lookup that needs an
entry then waits at most that long and one pass through the pipeline. It
is woken by every close meanwhile, and each time it takes a read slot to
wait again.

Queues and flow control
~~~~~~~~~~~~~~~~~~~~~~~

The request queue has ``SLICE_REQ_DEPTH`` (8) entries and holds requests
that wait as well as new ones. A request leaves it when it completes as a
hit or opens its miss entry, and the slice then pulses ``req_credit``. The
snoop queue has ``SLICE_SNP_DEPTH`` (4) entries, and ``fsnp_credit`` pulses
when a snoop leaves it. Each queue starts its oldest ready lookup, chosen
by an age matrix (56 flops for the request queue, 12 for the snoop queue).
Round robin over the slots had let a later request of one port and stream
be looked up before an earlier one, which changed the pseudo-LRU order and
so the next victim. A new lookup is started straight from the input
register when nothing older is ready. When both queues have a lookup ready,
read slots go to them in turn.

A lookup is started only if the output that its decision may need is free,
so the pipeline never stops after the read. A fabric snoop needs room in the
four-entry answer FIFO. A request needs room in the six-entry completion
FIFO, counted together with the lookups in flight and an update that has
started, and while a done miss entry waits for its update, requests leave
the last slot free so that hits cannot starve updates. With four entries
and the top returning two credits per round trip, the FIFO held one or two
completions most of the time, and the slices that received the workload's
misses left about 4% of their read slots idle. Six entries cost about 200
cells and raised the workload run from 3.836 to 4.000 lookups a cycle.

A filter snoop is sent from the decision when a snoop credit is held, or
else later from its entry, the lowest numbered unsent entry first.
Back-invalidates leave in the order of a FIFO of entry numbers as deep as
the table. Snoop-dones and I/O cache dones are always accepted through a
single register. The slice's snoop, answer and back-invalidate counters
reset to ``TOP_SLICE_FIFO_DEPTH`` (2) and its completion counter to
``TOP_CPL_FIFO_DEPTH`` (4), the depths of the matching FIFOs at the top.
The top pulses ``snp_credit``, ``ans_credit``, ``binv_credit`` or
``cpl_credit`` when the head of the matching FIFO is taken (see Output
arbiters).

Slice interface
---------------

Every slice port is registered inside the slice and again on the top side
of the crossing. Entry tags are the slice's entry numbers, and the top adds
the slice number.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - core reset, already synchronized by the top, used as a synchronous reset
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable (also the clock gates' test enable) and test mode
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - the slice's scan chains, stitched in the layout (``scan_out`` is tied to 0 in the RTL)
   * - ``req_valid``, ``req_data``
     - 1, 60
     - in
     - snooped request from the crossbar (``SREQ`` layout)
   * - ``req_credit``
     - 1
     - out
     - pulse when a request queue entry frees
   * - ``fsnp_valid``, ``fsnp_data``
     - 1, 49
     - in
     - fabric snoop from the crossbar (``SSNP`` layout)
   * - ``fsnp_credit``
     - 1
     - out
     - pulse when a snoop queue entry frees
   * - ``sdone_valid``, ``sdone_entry``
     - 1, 6
     - in
     - snoop-done for a miss entry, always accepted
   * - ``idone_valid``, ``idone_entry``
     - 1, 6
     - in
     - I/O cache done for a victim or forward entry, always accepted
   * - ``snp_valid``, ``snp_data``
     - 1, 44
     - out
     - filter snoop (``SFSN`` layout)
   * - ``ans_valid``, ``ans_data``
     - 1, 49
     - out
     - "not present" answer to a fabric snoop (``SSNP`` layout)
   * - ``binv_valid``, ``binv_data``
     - 1, 56
     - out
     - back-invalidate (``SBINV`` layout)
   * - ``cpl_valid``, ``cpl_data``
     - 1, 33
     - out
     - completion (``SCPL`` layout)
   * - ``snp_credit``, ``ans_credit``, ``binv_credit``, ``cpl_credit``
     - 1 each
     - in
     - pulse when an entry of the matching top-side FIFO frees
   * - ``cfg_alloc_en``
     - 1
     - in
     - CTRL bit 0
   * - ``cfg_way_disable``
     - 8
     - in
     - WAY_DISABLE bits 7:0
   * - ``cfg_err_inject``
     - 1
     - in
     - level, this slice's ERR_INJECT bit
   * - ``err_inject_used``
     - 1
     - out
     - pulse when an allocation has stored its way with inverted parity, after which the top clears the bit
   * - ``init_done``
     - 1
     - out
     - 1 once initialization has finished
   * - ``perr_valid``, ``perr_set``, ``perr_way``
     - 1, 8, 3
     - out
     - pulse once for each lookup that found a bad-parity way, with its set and the lowest bad way

The message fields are placed as follows (the ``*_LSB`` and ``*_BIT``
constants of the project package).

.. list-table::
   :header-rows: 1

   * - layout
     - bits
     - field
   * - ``SREQ`` (60)
     - 36:0, 50:37, 52:51, 58:53, 59
     - slice line, request tag, root port, stream, write
   * - ``SSNP`` (49)
     - 36:0, 48:37
     - slice line, snoop identifier
   * - ``SFSN`` (44)
     - 36:0, 42:37, 43
     - slice line, entry, write
   * - ``SBINV`` (56)
     - 36:0, 42:37, 43, 55:44
     - slice line, entry, forwarded fabric snoop (1) or victim (0), snoop identifier (0 for a victim)
   * - ``SCPL`` (33)
     - 13:0, 15:14, 21:16, 22, 24:23, 32:25
     - request tag, result, stream, write, root port, set of the line

Top level
---------

Input FIFOs and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~

Each root port has a FIFO of four entries, which stores bits 93:0 of the
request and the target slice decoded as the request arrives. The fabric
inbound port has a FIFO of four entries that stores the kind bit, the snoop
identifier and the line address. Both use one-hot read and write pointers
and a valid bit per entry, and their ready output is registered and
computed from the valid bits before the cycle's pop, so that it does not
wait for the crossbar. The ready register is ANDed with the second stage of
the core reset synchronizer, so the port is closed at the third edge after
``core_rst_n`` falls, at which the FIFO is cleared. The stage is taken
before the test bypass, so that test mode makes no path from the reset pin
to the port. A port pin meets at most a few gates (pointer,
valid bits and the entry load enables) before its first flop. The root
port entries load by an enable on the free-running clock. A clock gate per
entry, enabled from ``rcN_req_valid``, is clocked about 245 ps before its
registers and takes 68 ps of setup, which the 530 ps port budget does not
leave at 1.052 ns.

The crossbar has five sources (the four root FIFO heads for snooped
requests and the fabric snoop queue) and eight destinations. Each slice
has its own round-robin arbiter over the four root heads, with a request
credit counter that resets to ``SLICE_REQ_DEPTH``, and its own register
beside the slice. Every root port holds copies of the eight slice arbiters
and of the memory channel's arbiter, so that it decides its own pop without
waiting for a grant from across the band. A head has one target slice and
is granted by one arbiter only.

The fabric FIFO's head is sorted by kind. A snoop-done leaves at once to
the register beside the slice named by tag bits 8:6, which always accepts
it. A fabric snoop moves into a snoop queue of four entries, whose head goes
to its slice while that slice's snoop credit (reset to ``SLICE_SNP_DEPTH``)
allows. A fabric snoop that finds the snoop queue full stays at the FIFO
head, and a snoop-done behind it waits with it. The snoop queue drains
without any snoop-done, because a slice answers or forwards a snoop, or
holds it for an entry that closes on its own, so the wait ends, although
no figure bounds it. I/O cache dones are registered at the east end and go
to the slice named by bits 8:6 of ``ioc_done_data``. No-snoop requests go
from the FIFO heads to the memory channel in round robin while
``fab_mem_credit`` allows, and get their completion (result 3) once sent.

Credit counters at the top are thermometer codes, so that a send sees a
flop instead of an adder. A counter holds at most 15 credits.

Ordering tracker
~~~~~~~~~~~~~~~~

The tracker keeps, for each of the 64 streams, a 9-bit count of the
snooped writes that have left their FIFO and whose completion has not yet
been sent on their port. A stream can gain four and lose four in one cycle.
A write that left in the previous cycle and is not counted yet is checked
directly, so that the count has no gap.

Acceptance order between FIFOs is kept exactly. At acceptance, each entry
records which of the other three FIFOs' twelve entries were then valid,
and each bit clears when its entry pops. The recorded entries are exactly
those accepted before, however the pointers wrap. Requests accepted in the
same cycle on different ports are not ordered. The compares against these
records are made for every entry, so that only the head pick follows them.

A snooped request or a no-snoop write with relaxed ordering 0 is held at
its head while an older no-snoop write of its stream with relaxed ordering
0 is still in another FIFO. No-snoop reads and relaxed writes are never
held. A no-snoop write with relaxed ordering
0 waits at its head while an older snooped write of its stream is in
another FIFO or its stream's count is not zero. The count may include
younger writes that left their FIFO earlier, which only makes the wait
longer. A write waits only for older writes and holds only younger
requests, so the waits follow acceptance order and cannot form a cycle. The
count must not include writes still in a FIFO, because a younger held write
would then keep it from reaching zero.

Output arbiters
~~~~~~~~~~~~~~~

Each slice output (snoop, answer, back-invalidate, completion) enters a
FIFO beside the slice. The heads and their request bits (one per
destination) are flops written straight from the slice pins.

In the snoop, answer and back-invalidate FIFOs a taken head moves on in the
next cycle and withdraws its request meanwhile, so a grant only has to
reach a flop. These FIFOs hold two entries, the slice's credit reset value,
and pulse the slice's credit when their head is taken.

The completion FIFO keeps one head for each root port, its oldest entry for
that port, and each root port takes its own head in any order against the
others, so a head that waits for a busy root port holds no completion for
another one. A taken head is replaced at the same edge, so a slice can send
a completion every cycle. The grant arrives late from the root port, so it
only selects between next heads and request bits made ready for both
outcomes, and enables the head's clock gate. The FIFO holds four entries in
slots ordered by an age matrix; a taken entry frees its slot at once, and
the slice's completion credit counter, which resets to four
(``TOP_CPL_FIFO_DEPTH``), gets one credit a cycle for the entries taken
(a counter keeps those owed). Beside each request bit the FIFO keeps a
second flop for each root port, ``more``, set when a second entry for that
port will be stored after the edge. It is made from registers and pins,
and the late take only selects between the two outcomes.

The completion FIFO keeps two orders for the I/O cache. A completion with
result 0 is offered only once every older completion with result 1 of the
same set (``SCPL`` carries the line's set for this) has been taken, so the
I/O cache holds the line when it sees the completion; the check reads
registers only, so such a completion is offered one cycle after its fill
leaves. And the back-invalidate FIFO's request is held while any completion
stored beside the slice when the slice sent a back-invalidate remains, and
for one cycle after. The slice lets a back-invalidate go when as many
credits have come back as it had completions outstanding; a credit may now
be for a younger completion, but it still means that every older one has
left the slice, so the hold at the top covers the ones not yet taken.

Slices 0 to 3 lie in the west half of the band and slices 4 to 7 in the
east half. For snoops, answers and back-invalidates, a 4-to-1 round-robin
pick in each half and the 2-to-1 choice at the port are made in one cycle
from the registered heads, into the port's output register. This keeps two
stages after the slice pins on the snoop path. At the snoop channel an
answer goes first when a ``fab_snp_rsp_credit`` is held, else a filter
snoop when a ``fab_snp_credit`` is held, and the two classes keep separate
FIFOs and picks, so a snoop that waits for a credit never holds an answer
back.

Back-invalidates take the 2-to-1 choice at the east end into the
``ioc_binv_*`` output register, beside which a spare entry holds one
message. The picks depend only on the spare's registered valid bit.
``ioc_binv_ready`` reaches the output register's clock-gate enable and the
spare's valid bit through one or two gates, because the sender of a
valid/ready handshake must see the transfer at the same edge as the
receiver. This is the one input that is not registered at the boundary.
One back-invalidate is sent a cycle while ready stays 1, and none is lost
or repeated when it falls.

Completions are routed by their root port field. Each port has an arbiter
over the eight slices' completion heads and a queue of four no-snoop
completions. It sends one completion a cycle while it holds a
``rcN_cpl_credit`` and tells the ordering tracker when a snooped write has
completed.

The arbiter is a round robin in which a slice whose ``more`` flop is set
keeps the first place for one more grant, but never for a third. The
no-snoop queue never takes two grants in a row. When every slice offers a
head to every port, as in the walks of the workload run, a slice makes
completions for a port as fast as one a round, so a completion that waits
behind a later one of the same port (a miss whose snoop-done came late)
would otherwise stay queued beside its slice. That FIFO would lose room for
good, the slice would stop for completion room, and the other slices would
run dry behind the root FIFO heads. With the rule the slice takes both
completions at its next turn.

Between two grants of one slice the port grants at most 15 others (two to
each of seven slices and one to the no-snoop queue), and a slice that
offers two completions for the port takes both at its turn. An update's
completion has at most nine completions ahead of it (five in its slice's
FIFO and four in the FIFO beside it). If all ten are for one port, they
leave in five turns of at most 17 cycles, 85 cycles with credits. If they
are for several ports, each port that holds any takes one or two of them
every 17 cycles, so while two or more remain at least two leave in that
time and the ten take no longer. The argument takes the FIFO beside the
slice as refilled for each turn, which its four entries and a credit loop
of about four cycles give while the port serves other slices; it was not
worked through for every case. The 531-cycle bound allows 98 cycles for
this step (nine completions of ten cycles each and eight for the update's
own), so it stands. This was derived from the RTL, and no run drives the
case.

Register bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bridge follows the clock crossing of the reference DDR2 AHB
interface (GRLIB ddr2spax_ahb, its request and done toggles and Gray-coded
counter). On a rising ``reg_req`` the ``reg_clk`` half captures the address,
write bit and write data into holding registers and flips its request
toggle. The core half sees the toggle through a two-flop synchronizer,
samples the held words, performs the access once the slices have
initialized, holds the read data and flips its done toggle. The ``reg_clk``
half sees that toggle through its own synchronizer and raises ``reg_ack``
with the held read data. The held words are stable for longer than their
crossing bound of one core period before the toggle that announces them can
be seen. The parity-error counts cross to ``reg_clk`` as Gray-coded
counters, so a count is never read half-changed.

A reset of either domain holds both halves of the bridge in reset until
each has seen the other enter and leave reset, so that no toggle is seen
twice. A half whose own reset is asserted raises a reset request to the
other half and keeps it until its own reset has ended and it has seen the
other half acknowledge. The other half stays in reset while it sees the
request and acknowledges through its synchronizer. The requesting half
leaves reset only after it has seen the acknowledge fall again. The
acknowledge depends only on the request, so two resets at once also settle.

The ``reg_clk`` half's synchronizers of the done toggle, of the core half's
reset request and of the echo are cleared by either reset pin, through an
AND2 cell. That half therefore stops as ``core_rst_n`` falls, and a done
toggle still crossing from an access made just before a core reset is never
acknowledged. The core half's reset request alone would reach it two
register cycles later, too late to stop that acknowledge. The core half samples ``reg_rst_n`` through a
synchronizer of its own and stops within three core cycles, long before the
``reg_clk`` half clears its toggle and held words at its third edge. The
pin is sampled there rather than used as a clear, because the core half
keeps its registers through a register reset, and an asynchronous stop
could cut a register write halfway.

The registers (see the interface document, section Registers) are kept in
the core domain at the west end of the band. ``cfg_alloc_en`` and
``cfg_way_disable`` go to every slice and ``cfg_err_inject`` to each slice
from its own bit. STATUS bit 0 is the AND of the slices' ``init_done``.
Each ``perr_valid`` pulse adds one to the slice's 8-bit count and fills its
log if the log is empty.

Latency
-------

A snooped request that misses without contention loads the snoop channel's
output register at edge 9 after the edge that accepted it, or at edge 10
when edge 3 does not precede a read slot, against the limit of 11. The
latency is counted from the accepting edge to the edge that loads the
output register. A testbench that samples both ports at the same edges sees
``fab_snp_valid`` at the following edge and must subtract one. Without
contention means that the slice's queues are empty, the request matches no
entry, and every credit on the path is available. The margin is one cycle,
so no stage may be added to this path.

A no-snoop request passes the ordering check at its FIFO head and the
memory channel's round-robin choice in the cycle after acceptance, and
loads the ``fab_mem_*`` output register at edge 1, so a testbench sees it
two edges after acceptance. A completion from a slice reaches its root
port's output register two edges after the slice's output register.

The latency run measures both paths, with requests arriving in both slot
phases, and reports at most 10 cycles to ``fab_snp_valid`` and 1 to
``fab_mem_valid`` in this counting.

Rates
-----

.. list-table::
   :header-rows: 1

   * - resource
     - bound
   * - lookup slots (requests, fabric snoops, retried requests)
     - 0.5 a cycle a slice, 4 a cycle in all
   * - root request ports
     - 1 request a cycle each, 4 in all
   * - fabric inbound
     - 1 message a cycle, fabric snoops and snoop-dones together
   * - fabric snoop channel
     - 1 message a cycle, filter snoops and answers together
   * - fabric memory channel
     - 1 request a cycle
   * - I/O cache port
     - 1 back-invalidate a cycle
   * - completions
     - 1 a cycle on each root port

A lookup needs a read slot and a slice has one every two cycles, so a slice
takes 0.5 lookups a cycle and the eight slices take 4. Only hits and fabric
snoops that are answered can run at that rate. Each miss needs a filter
snoop on the snoop channel and brings back a snoop-done on the fabric
inbound port, so misses and answers together are bounded by one a cycle,
and so are fabric snoops and snoop-dones. A snoop-done's update uses write
slots only. A lookup is counted when a slice uses a read slot for a request
or a fabric snoop.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - result
   * - workload run
     - snooped requests that hit, one miss in 32, a fabric snoop in four cycles out of five, each root port on its own two slices
     - 4.000 lookups a cycle
   * - workload run, all-slices windows
     - the same, with every port walking all eight slices on consecutive lines, the four walks starting at one slice or at slices 0, 2, 4 and 6, and every 32nd request a miss or each request a miss with a chance of 1 in 32; four windows writing every third request with miss lines in set order, and four more drawing writes (3 in 10), miss sets and done delays at random
     - 4.000 lookups a cycle in the lowest window
   * - workload run, window without fabric snoops
     - the walks from slices 0, 2, 4 and 6 with every 32nd request a miss and no fabric snoops, so that every root port sends a completion in every cycle
     - 4.000 lookups a cycle
   * - workload run, random windows without fabric snoops
     - the same walks over one valid line in each of 48 sets of every slice, hit at random, each 32nd request a miss to a new line in any set, with writes (3 in 10) and done delays at random, eight windows
     - 4.000 lookups a cycle in the lowest window
   * - miss-path run
     - every request a miss, spread over all slices
     - 1.000 filter snoops a cycle (0.9982 to 1.000 over 40 other random streams, see Known weaknesses)

Each window counts the lookups seen at the outputs over 8,192 cycles, after
3,000 cycles of settling, and the run fails in any all-slices or random
window without fabric snoops below 4 less 8 lookups (3.9990). Since
lookups in flight at the window's edges differ, a window reads a few
lookups above or below the read slots used: ten streams of the all-slices
windows at seeds 1 to 4 and both periods read 3.9995 to 4.0004, and 204
random windows without fabric snoops at seeds 1 to 13 read 3.9995 to
4.0000 (run ``quiet_streams``). The results are those of the bench item of run ``r33``. The root FIFO heads still wait
in every window, because the ports offer four requests a cycle against 3.2
slots a cycle beside the fabric snoops.

Clocks, resets and test
-----------------------

``core_clk`` (950 MHz, 1.052 ns, or 850 MHz, 1.176 ns, in the base grade)
and ``reg_clk`` (100 MHz) are asynchronous. The only
crossings are the register bridge and the Gray-coded error counts, each
bounded to one core period with hold not checked. Synchronizers are used
only through ``sync_cell`` and ``reset_sync``.

Each reset pin enters a ``reset_sync`` at the top, a two-flop
synchronizer of its own clock whose flops have no clear pin. The pin is
sampled by the first stage like any asynchronous input. The logic behind a
reset is therefore held from the third edge after the pin falls and leaves
reset on the third edge after the pin rises, and a reset must stay low for
at least three cycles of its clock with the clock running. The synchronized ``core_rst_n`` drives the top's core logic, which
uses it as a synchronous reset because ASAP7's scan flop has no
asynchronous clear, and every slice's ``core_rst_n``, which each slice
registers once more at its edge. The top's credit registers count the
pulses sampled from the third edge after ``core_rst_n`` rises.

The stages used to be cleared by the pin. On the routed top the crossings
check then found ``core_rst_n`` reaching the eight slice pins and 2,424
registers through those clear pins, which the synthesized top with stub
slices had not shown, so the pin now enters only the first stage.

In test mode the synchronizer passes the pin straight to its output, so the
reset is controlled from the pin during scan capture. The bypass is built
from an INV, an OR2 and an OA21 cell, so that a 0 on ``test_mode`` blocks
the pin structurally. As a synthesized multiplexer it had kept a consensus
term, through which the raw reset reached every register behind the
synchronizer in functional mode, and case analysis on ``test_mode`` does
not cut that term.

The root complexes, fabric stop and I/O cache are reset together with the
core, so no message for the filter is in flight when the reset ends, the
I/O cache holds no line, and every credit counter starts at 0. Receivers
grant their credits as pulses after the reset, and pulses that arrive
during initialization are counted. ``reg_rst_n`` resets only the
``reg_clk`` half of the bridge.

Scan is full. Every flop except the register bridge's synchronizer flops,
which have an asynchronous clear, is a scan flop (SDFH), and the reset
synchronizers' stages are on the chains. Chains are stitched by location after global placement. A chain holds
flops of one clock only. The top's chains are 32 to 39, and chain 39 holds
the flops of the register port's ``reg_clk`` half, so its scan ports are
timed on ``reg_clk`` in both modes. Timed on ``core_clk`` they had failed
shift setup by 3.4 ns and made ``scan_out[39]`` a crossing. Both clocks run
at 100 MHz in shift mode. Wide enabled register banks (pending entries, queue storage and FIFO
storage) are clocked through the ``clock_gate`` wrapper around the kit's
ICG cell, whose test enable is ``scan_en`` so that every gated flop shifts.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops (synthesis)
     - chain length
   * - each slice
     - 4 (``scan_in[4S+3:4S]``)
     - 5,647
     - 1,411 in chain 4S, 1,412 in the others
   * - top
     - 8 (``scan_in[39:32]``)
     - 9,719
     - 1,358 in chains 32 to 38 (``core_clk``), 73 in chain 39 (``reg_clk``)
   * - filter
     - 40
     - 54,895
     -

Chain lengths are those stitched in the final run's layouts
(``release: filter_slice/flow`` and ``release: snoop_filter/layout``). The
140 flops of the top that stay off the chains are the register bridge's
synchronizers.

Partitions and floorplan
------------------------

``filter_slice`` is hardened once and placed eight times. ``snoop_filter``
is flat top logic with the slices as blocks.

The slice die is 132.4 by 107.2 um (14,193 um2). Its outline was set for a
table of 41 entries from the synthesis of 22,473 cells, of which 3,518 um2
are cells besides the macros. Placement at 32 entries had grown the cell
area by a factor of 1.21 (scan swap, buffers and taps), so 4,252 um2 were
taken for placed cells, which with the 2,897 um2 of macros need 13,748 um2
of core at 52%. The width was grown rather than the height to keep the top
die near 2:1, and a core of 383 rows came to 51.7% by this estimate. The
set field that release 2.0.2 adds to each completion took the routed slice
to 55.2% in that core, above the 52 +- 3% that the floorplan check allows,
so the core now has 389 rows (105.03 um, starting at the lowest row on
which the presence macros' M4 pins meet their tracks). That is the tallest
core whose die stays within the outline bound of 14,200 um2. The four
presence macros stand along the far edge in pairs whose pin edges face a
logic channel, turned so that read data leaves at the top of each macro,
and the LRU macro lies above them. The present slice synthesizes to
23,593 cells, and its routed layout holds 4,514 um2 of cells (53.9%
utilization by the sign-off's count and by the floorplan check, run
``r33: signoff/filter_slice``). A slice at 52% would need either about
260 um2 fewer cells or a die of about 14,700 um2, above the outline bound.

The top die is four slices wide with three channels of about 10 um between
them, and two slices and a band of 196 rows (52.92 um) high, with a margin of 4.05 um on each side,
which gives 567.7 by 275.4 um (2.06:1). Slice S sits in column S/2 (rounded
down, from the west) and in the south row when S is even. The north row is
mirrored about the x axis, so every slice has its pin edge against the band.

The band is sized by its horizontal tracks, not by its cells. A um of band
offers 25.9 M2, 20.8 M4 and 13.1 M6 tracks clear of the M6 straps. With M2
counted at half for pin access and 75% kept by the global router, 35 tracks
a um remain, about 1,850 in the band. The buses that cross its middle need
about 1,030 of them (56%).

.. list-table::
   :header-rows: 1

   * - crossing the middle of the band
     - wires
   * - four root FIFO heads (address, fields and valid)
     - 380
   * - fabric snoop queue head
     - 53
   * - completions of the eight slices to the root-port arbiters
     - 208
   * - snoop and answer streams of one half
     - 98
   * - back-invalidates of the west half
     - 60
   * - ordering tracker (streams and write flags of the FIFO entries)
     - 112
   * - crossbar grants, done messages and output credits
     - 56
   * - configuration and parity logs of the east slices
     - 69
   * - total
     - 1,036

Placed with a provisional slice view, the band had no gcell over capacity
and its worst cut used 86% of the raw horizontal tracks.

Each root port's FIFO feeds all eight slices and the memory channel, so the
four FIFOs lie in the middle half of the band. Their pins lie on the south
edge below them, across the two middle columns, a quarter of that span
each in port order, and cross the slice below on M7. With each port's
pins over its own column, port 3's inputs ran about 250 um to its FIFO and
missed the 530 ps budget by 101 ps. The fabric logic (inbound FIFO, snoop
and memory channel ports, ordering tracker) lies in the middle of the band
with its pins on the north edge, the I/O cache logic at the east end with
its pins on the east edge at the band's height, and the register bridge
and registers at the west end beside the clock, reset, register port and
test pins. The scan chains of slices 0 to 3 and the top's own chains have
their pins on the west edge, and those of slices 4 to 7 on the east edge
beside the I/O cache pins, so that no chain crosses the die in its 40%
share of the period. Each slice has 345 signal pins on its band edge, with the clock
pin at the middle of that edge.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - slice
     - M1 to M6
     - M1 and M2 follow-pin rails and M5 and M6 straps, with the M6 straps as the slice's supply pins
   * - top
     - M2 to M7, crossing the slices on M7 only
     - M8 and M9 grid, dropping to each slice's M6 straps through M7 straps

The static IR drop budget of 3% a rail is split as 1.0% inside a slice
and 2.0% from the top's bumps to the slice pins. The drop is judged at the
typical corner (0.7 V), where the top's 2.0% is 14 mV, with each slice at
the power of its own sign-off run: 29.53 mW (25.4 mW of it in the macros),
or 42.2 mA a slice (``release: signoff/filter_slice``). Supply bumps stand
in a 37.8 um checkerboard, so each rail's bumps are 53 um apart, and each
bump feeds the M9 straps of its net under its 16 um pad.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of each net
     - extent
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - band
   * - M5
     - 0.12 um
     - 2.16 um
     - band
   * - M6
     - 0.288 um
     - 4.32 um
     - band
   * - M7
     - 0.544 um
     - 5.4 um
     - band and slices, landing on the slices' M6 supply pins
   * - M8
     - 1.6 um
     - 5.4 um
     - band and slices
   * - M9
     - 1.6 um
     - 10.8 um
     - band and slices, fed by the bumps

The M7 pitch is set by the slices' supply pins. The drop analysis takes a
slice's current at the middle of each of its M6 supply pins (19 a net,
0.288 um wide, 1.32 ohm a um), and the largest pin current is about 3.5 mA.
With an M7 strap of each net every 5.4 um, that point lies at most 2.7 um
from a strap, and the pin's own drop is at most half of 3.5 mA over
2.7 um, 6.2 mV (0.9%). At a 10.8 um pitch the same bound is 12.5 mV, nearly
the whole 14 mV. M8 carries no signals, so it takes the same pitch at no
cost in tracks. M7 straps close about a quarter of the M7 tracks, and the
top's signals use at most 139 of the 2,068 M7 tracks over a slice
(``u_slice4``), counted from the wires of the final layout's DEF
(``release: snoop_filter/final``).

The routed slice's drop is 0.73% on VDD and 0.75% on VSS
(``release: signoff/filter_slice``), and the top's is 1.55% on VDD and
1.17% on VSS (``release: signoff/snoop_filter``), at most 2.3% a rail in
all. These figures rest on the macros' power as their Liberty gives it and
the power assumed for them, and are estimates.

Clock tree
----------

Insertion delay must stay within 600 ps from the ``core_clk`` pin to every
flop and macro, and skew within 100 ps. ``core_clk`` enters on the west
edge at the band's height. A trunk built by hand in the band runs to the
middle, splits into a branch for each half and ends in a tap at each slice
column, so that every tap sees the same 460 um and five LVT buffers. Each
tap feeds the clock pins of the slice above and the slice below. The tree
builder grows only the trees under the taps, behind the clock gates and on
``reg_clk``, and the top's own flops are balanced to the slices' mean
insertion delay. The SRAM clock pins hang on ungated leaves of each slice's
register tree.

.. list-table::
   :header-rows: 1

   * - part
     - budget
     - slow corner, as built
   * - trunk to the taps
     - 300 ps
     - not reported by the final run
   * - slice tree
     - 250 ps
     - 197 to 228 ps to the flops (``release: signoff/filter_slice``)
   * - insertion, flat over both levels
     - 600 ps
     - 440 to 510 ps (``release: flat_timing``)
   * - skew, flat over both levels
     - 100 ps
     - 70.1 ps (``release: flat_timing``)

The flat figures are taken over every flop and macro clock pin of the
routed top and its eight routed slices, with the parasitics of both
levels. The final run does not time the trunk on its own. An earlier flat
run, on the layouts before the final ones, gave 259 to 261 ps.

Sizing
------

The plan is about 209,000 cells in all. The pending-table depth
(``PT_DEPTH``, 16 to 48 accepted) is the sizing parameter, and it was set
from the first synthesis at the slow corner to come nearest that total.

.. list-table::
   :header-rows: 1

   * - ``PT_DEPTH``
     - slice cells (first synthesis at SS)
     - filter cells with the top at 28,541
   * - 32
     - 19,155
     - 181,781
   * - 36
     - 21,250
     - 198,541
   * - 38
     - 21,842
     - 203,277
   * - 40
     - 22,194
     - 206,093
   * - 41
     - 22,379
     - 207,573
   * - 42
     - 22,767
     - 210,677
   * - 44
     - 23,506
     - 216,589
   * - 48
     - 26,994
     - 244,493

Depth 41 gives 207,573 cells, the nearest to 209,000, and is set in the
project package. The top's 28,541 cells came from the synthesis of the top
with the slice outputs registered beside each slice. The plan had 17,000
cells at the top and 24,000 a slice. Since then the rules of the protocol
models, the six-entry completion FIFO, the age matrices and the
back-invalidate wait have been added to the slice, and the tainted-entry
rule has replaced the wait of a done miss entry for open forwards, which
removed about 1,070 cells a slice. At the top, the four-entry completion
FIFO beside each slice added about 920 cells.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells
     - flops
     - cell area
     - worst setup slack
   * - ``filter_slice`` (41 entries)
     - synthesis of the slice at 1.052 ns, SS
     - 23,620
     - 5,695
     - 6,481 um2 with macros
     - -133.8 ps (fanouts not yet buffered)
   * - ``snoop_filter`` top logic
     - synthesis of the top at 1.052 ns, SS
     - 32,371
     - 9,719
     -
     -
   * - whole filter
     - eight slices and the top
     - 221,331
     - 55,279
     -
     -

The cell counts are release 2.0's synthesis as its sign-off's size item
reads them, without the macros and slice instances (``record:
signoff/filter_slice`` and ``record: signoff/snoop_filter``). Flops, area and
slack are from the same synthesis runs (``record: filter_slice/synth`` and
``record: snoop_filter/synth``). The filter is 5.9% above the plan's 209,000
cells; release 1.1 had 212,972 (8 x 22,927 and 29,556). The root port FIFO
entries' load enables add about 2,800 cells at the top, and the shorter
period about 700 a slice.

Timing budgets
--------------

Every slice port is registered on both sides, so each crossing between top
and slice is one flop-to-flop path. Of the 1,052 ps period, 631 ps (60%)
are given to the outside of the slice (the top register's clock to output,
the band's wire and repeaters to the slice edge, and the skew between the
top's tree and the slice's). The slice keeps 421 ps, less the 35 ps of
setup uncertainty, for its pin buffer, its wire and its register's setup,
and the same for an output register's clock to output and its wire to the
pin. The share is that of the 1,176 ps period (700 ps outside). Timed at
1,052 ps, release 1.1's slice took 338 ps inside on its longest input path
(``req_valid`` to the request register's enable), and no path from the top
into a slice missed in flat timing, so the share was kept. The fastest
outside path is taken as 0 ps, so hold at these ports is
closed inside the slice. Scan ports get 40% of the 10 ns shift period.
The top's ports have the budgets of the requirements (root ports 530 ps,
fabric 420 ps, I/O cache 470 ps, register port 5 ns on ``reg_clk``), with
a BUFx4 driver and a 10 fF load at every port.

The macros have only a typical Liberty view (0.7 V, 25 C), so their cell
delays carry a 10% derate where other cells carry 5%. The typical view
gives 218 ps from clock to read data and 50 ps of setup on the address and
enable pins, or about 240 ps and 55 ps derated. Every figure for a path
through a macro rests on that view and is an estimate, including the read
data path into the read data stage and the address path from the pin
registers.

The slice meets these budgets in isolation, and the top with its eight
slices meets the period when timed flat over the routed netlists and
parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - setup, SS
     - hold
   * - routed slice against its port budgets
     - ``record: signoff/filter_slice`` (release 2.0)
     - +63.9 ps (e)
     - +9.2 ps (FF)
   * - top with the slice's views
     - ``record: signoff/snoop_filter``
     - +33.6 ps
     - +3.6 ps (FF)
   * - top and slices flat, functional mode
     - ``record: flat_timing``
     - +21.6 ps
     - +3.6 ps (FF)

The slice's worst setup path runs from a presence macro's read data into
the compare stage (``u_compare.r_tree_ok``). It rests on the typical-only
macro view and is an estimate; the worst path that passes no macro, from
the decision stage's macro select (``dec_macro``) to the macro address pin
register, has +77.5 ps. The top's and the flat run's worst paths go from a
root port's FIFO (its read pointer, or an entry) into a root port's copy of
the memory channel's credit counter. Release 1.1's figures at 1.176 ns were
+66.4, +56.5 and +63.8 ps.

Protocol models
---------------

The message protocol and the slice pipeline were checked with two Murphi
models, described in the Protocol models document. Both ran to completion
without error at the smallest size at which requests collide (4,595,647
states for the message model and 16,873,998 for the pipeline model with
the update guard, in ``make model``). The models fixed these rules, and
the RTL follows each of them.

- A fabric snoop to a set with a way of bad parity is forwarded ahead of a
  matching miss entry whose snoop-done has not arrived.
- A forward that opens while a miss entry of its line is open taints that
  entry, whose snoop-done update writes its way invalid and completes with
  result 2 without waiting for the forward's done.
- A lookup that decides to wait in the cycle in which an entry closes is
  woken by that close.
- A snoop-done update never writes a stale word over a lookup's write to
  the same word, and the bypass covers an update written beside a decision
  to the same set.
- ``PT_DEPTH`` is at least two plus the reserve.
- Writes land in the first write slot after the decision.

The taint rule replaced an earlier one, under which the presence write and
completion of a done miss entry waited while a forward of its line was
open. The message model found two faults in it. With a home that holds its
snoop-dones, the fill came last and the I/O cache kept a line of which the
fabric had been told, after the grant, that the I/O die did not hold it
(case M9). With an I/O cache that applies a back-invalidate to a fill still
to come, as the interface document requires, the fill was dropped while
the filter made the way valid, and a later request completed with result 0
although nothing held the line (case M10). A tainted entry stops tracking
its line, so the order in which the back-invalidate and the fill arrive no
longer matters, and result 2 withdraws the grant. The rule costs one flag
a miss entry and loses an allocation only when a way of the set is bad.

Which fills a back-invalidate removes was settled with the same model
(case M11). An I/O cache that drops the fill of every request for the line
outstanding at the back-invalidate drops the fill of a request that is
looked up only after the forward has closed, and a second request then
completes with result 0 for a line that the I/O cache does not hold. The
filter now sends a back-invalidate only after the completions decided
before it, so the I/O cache applies it to the fills it has seen and keeps
every later one. The model with a completion queue passes with this rule
and fails when the back-invalidate does not wait (case M12).

The models also show that a reserve of one entry is needed. The pipeline
model holds the update guard at a smaller size (a limit of 2 write slots)
and checks that a done miss entry starts its update within 5 write slots,
its worst case there. Its table of two entries does not reach the case of
two snapshots above. The models are not connected to the RTL. Each of
their counterexamples is a directed case for the testbench, and the design
review document lists which ones are covered.

Verification
------------

A SystemVerilog reference model, written from this specification and the
interface document, drives the scoreboard of the top-level testbench,
which checks every port and register transfer in every run. The slice is
tested in place in the top. The scoreboard also keeps the I/O cache's lines as
the interface document states them, and checks that a completion with
result 0 finds its line there and that every line still kept at the end
of a run is tracked. The runs are selected by plusarg.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``+test=workload``
     - sustained hits with fabric snoops and a few misses, measuring ``lookups_per_cycle`` with each port on two slices and ``lookups_per_cycle_all_slices`` as the lowest of eight windows of every port walking all eight slices, four of them on random streams (``+streams=N`` runs more), then a window without fabric snoops (see Rates); each all-slices window fails below 4 less 8 lookups
   * - ``+test=throughput``
     - every port on all slices without fabric snoops, measured in three rounds after a core reset in mid-traffic and after completion FIFOs filled by withheld credits; a slice short of a completion credit fails the credit checks that ``make credit-check`` binds into ``filter_slice`` and ``top_cpl_fifo``, which also check the completion FIFO's heads and its hold of back-invalidates
   * - ``+test=misspath``
     - every request a miss, measuring ``misses_per_cycle``; sustained allocation into one presence macro with done miss entries waiting (review row MF-7), failing unless some done entry waits over 64 cycles
   * - ``+test=latency``
     - single requests in both slot phases, measuring ``latency_cycles``
   * - ``+test=collide``
     - snoop-done races, same-set and same-word bursts, held victims, forward entries, dones without an entry, withheld completion credits, back-invalidates behind the completions of their lines
   * - ``+test=table``
     - one slice's table filled with snoop-dones held, a full set, withheld snoop credits
   * - ``+test=order``
     - stream ordering across ports with a busy slice, relaxed ordering clear and set, and the completion FIFO's age order, with one port's completions waiting behind its head in every slice in slots that other ports' entries freed out of age order (every age bit between two slots decides each port's next head at both values in every slice) and leaving oldest first
   * - ``+test=parity``
     - ERR_INJECT kept through answered fabric snoops until an allocation (``err_inject``), then parity injection, victim choice, result 2, tainted miss entries and their updates, a forward ahead of two requests for its line, ignored WAY_DISABLE writes, error counts and logs in every slice
   * - ``+test=core_reset``
     - core reset in mid-traffic, short pulses, access in the first cycle after the reset, reset during initialization; then ready outputs at the third edge after 40 resets with every port offering (``reset_ready``), and WAY_DISABLE writes and STATUS reads with ``reg_req`` held, cut by a core reset 33 to 55 cycles after the request (``reset_access``)
   * - ``+test=reg_reset``
     - register-port reset during transfers and traffic
   * - ``+test=random +seed=1``
     - random traffic with random delays
   * - ``+test=stress +seed=2``
     - dense random traffic with every credit channel and the I/O cache port withheld in turn

All twelve runs pass on the present RTL. The four-state check (``xcheck``)
runs the top from unknown state and checks that its control outputs are
known after reset and through initialization. The findings of the reviews
and their covering runs are listed in the design review document.

Known weaknesses
----------------

- Head-of-line blocking at the root-port FIFOs. A head that waits for a
  busy slice holds the requests behind it. In the workload run it costs
  no read slot, but traffic that keeps one slice's request queue full
  can leave other slices idle. With every request a miss to a random slice
  and set, 40 random streams read 0.9982 to 1.000 filter snoops a cycle
  (run ``misspath_streams``): the root FIFO heads wait for one or two busy
  slices while the other slices have no miss left to send, and a slice
  sends at most one filter snoop every two cycles.
- A slice's completion room can still cost a read slot. A request leaves
  the last completion slot to a waiting update (Update guard), and the FIFO
  beside the slice frees a slot only when a root port takes the entry. In
  320 all-slices windows at seeds 1 to 4 and both periods no read slot was
  idle. In 204 random windows without fabric snoops over 48 sets, 16 of
  6,684,672 read slots were idle, 7 left to a waiting update and 9 without
  completion room, two or three in each of 7 windows (run
  ``quiet_streams``).
- A completion with result 0 waits for every older completion with result
  1 of the same set in its slice's completion FIFO, at whatever root port
  that one waits, and a back-invalidate waits for every completion stored
  beside its slice when it was sent, younger ones included.
- The single fabric snoop queue at the top blocks in the same way, and a
  snoop-done behind a fabric snoop that waits for that queue waits with it.
  It never waited in the workload run.
- ``ioc_binv_ready`` reaches the output register's enable through one or
  two gates instead of a flop, as the handshake requires.
- A done miss entry waits for its update at most 210 write slots, counted
  as in Update guard, and the bound holds only while the slice has room
  for completions. A root port that withholds its completion credits can
  hold the updates of every slice without limit. The bound is derived
  from the RTL, and no testbench run drives a slice to it. Every testbench
  run checks the time from a snoop-done to its completion, counted in
  cycles in which every root port holds a completion credit, against the
  figure that follows from it at the ports, 531 cycles. The longest time
  seen is 215 cycles, in ``misspath`` (run ``r33``; review row MF-7).
- Under ``hold`` a slice opens no entry for up to 79 write slots with
  completion room, and every lookup that needs an entry looks up again
  after each close.
- A back-invalidate waits for the completions of its slice decided before
  it, so a root port that withholds its completion credits also holds the
  slice's back-invalidates and keeps their entries open.
