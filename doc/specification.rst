Snoop filter specification
==========================

The snoop filter (``snoop_filter``) tracks the lines held by the I/O die's
I/O cache. Each snooped DMA request from the four root complexes is looked
up to decide whether the cores must be snooped, and each fabric snoop is
looked up so that it reaches the I/O cache only when the cache may hold the
line. The filter is built as eight copies of one hardened slice
(``filter_slice``), each owning one eighth of the lines, under a flat top
level that holds the input FIFOs, the request crossbar, the stream ordering
tracker, the output arbiters and the register port. It runs at 850 MHz
(1.176 ns) on ASAP7 with RVT and LVT cells only, and is planned at about
209,000 cells and 40 SRAM macros. What is seen at the ports and registers
is specified in the Snoop filter interface document, which this
specification does not repeat.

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
     - state (0 invalid, 1 pending, 2 valid, 3 never written)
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
     - line, way if any, the request's tag, port, stream and write bit, a done flag, whether the filter snoop has been sent
   * - victim
     - the allocation that evicts a valid line
     - the I/O cache's done of the victim's back-invalidate
     - line, whether the back-invalidate has been sent
   * - forward
     - a fabric snoop that hits, matches a victim or forward entry, or finds a bad-parity way in its set
     - the I/O cache's done of the forwarded snoop
     - line, snoop identifier, whether the back-invalidate has been sent

An entry's number is its tag on the fabric and at the I/O cache (with the
slice number above it). A filter snoop or back-invalidate that cannot be
sent at once waits in its entry, so the lookup pipeline never waits for an
output credit after its decision. Back-invalidates leave a slice in the
order in which their entries were opened, kept by a queue of entry numbers
that is as deep as the table. Because all back-invalidates for one line come
from one slice, they reach the I/O cache in the order they were decided.

A miss opens its entries (the miss entry, and a victim entry when it evicts
a valid line) only while at least two entries stay free afterwards. A miss
with a victim therefore needs four free entries and a miss without one needs
three. The reserve is kept for forward entries. A fabric snoop that needs an
entry must never wait for a snoop-done, because the fabric may be holding
that snoop-done until its own snoop has been answered. With the reserve, a
full table always holds at least one forward entry, and forward entries
close on I/O cache dones, which never wait on the filter. A forward that
finds no free entry waits at the head of the slice's snoop queue. The
deadlock argument needs a reserve of one entry, and two are kept.

A snoop-done marks its miss entry done in the cycle after it reaches the
slice. The entry stays open until its presence write (pending to valid) has
been made. A fabric snoop or request that matches a done entry waits until
the entry closes and is then looked up again, so it finds the valid way and
is never answered "not present" for a line that the I/O cache now holds. The
completion of a miss (result 1, or result 2 for a miss without a way) is
sent when the entry closes.

Slice micro-architecture
------------------------

After initialization a phase bit alternates every cycle between a read slot
and a write slot. A lookup (a request or a fabric snoop) reads all four
presence macros and the LRU macro, and it may issue its read only in a read
slot. Its writes (at most one presence macro and the LRU macro) are made in
a later write slot. A slice therefore takes one lookup every two cycles.

The table counts cycles from the clock edge that accepts a request at its
root port (edge 0), and cycle N is the cycle that ends with edge N. Each
row names the register that the edge loads.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
   * - 0
     - root-port input FIFO entry
   * - 1
     - crossbar register beside the target slice (round-robin choice among the FIFO heads)
   * - 2
     - slice input register and request queue entry
   * - 3
     - macro address and enables, in a read slot (edge 4 if edge 3 ends a write slot)
   * - 4
     - macro read data
   * - 5
     - compare results (eight-way tag compare with the same-set bypass, parity check, pending-table match)
   * - 6
     - decision results (slice output register, pending entries, write data)
   * - 7
     - top-side slice FIFO
   * - 8
     - half-band arbiter register (4 to 1)
   * - 9
     - snoop channel output register (2 to 1), after which ``fab_snp_valid`` is 1

A snooped request that misses is therefore on ``fab_snp_*`` 9 cycles after
the edge that accepted it, or 10 cycles when it reaches its slice in a write
slot, against the limit of 11. The latency is counted this way, from the
accepting edge to the edge that loads the output register. A testbench that
samples both ports at the same clock edges sees ``fab_snp_valid`` at the
following edge and must subtract one. The margin is one cycle, so no stage
may be added to this path. Uncontended means that the slice's queues are
empty, the request matches no entry, and every credit on the path is
available. A no-snoop request passes the ordering check at its FIFO head,
the memory channel's round-robin choice and the output register, and
reaches ``fab_mem_*`` in about four cycles.

The compare stage (cycle 5) is the critical stage of the slice. It holds
the bypass data multiplexers, eight 29-bit tag compares with their state
decode, eight 32-bit parity checks, and the match of the line against every
pending entry. The bypass selects are computed from the set addresses in
cycle 4 and registered, so only the data multiplexers remain in cycle 5.
Hit, victim and allocation choices, the corrected table match and the
write data are made in the decision stage (cycle 6). Nothing else may be
added to the compare stage.

Updates that come without a lookup never take a read slot. A snoop-done's
update (pending to valid) reads the one presence macro that it changes in a
write slot in which no lookup writes that macro, builds the new word in the
next cycle, and writes it in the following write slot. If the lookup write
of that slot goes to the same macro, the update is dropped and started
again later. An I/O cache done changes no array word. Lookups decide in
write-slot cycles and updates build their words in read-slot cycles, so the
two never decide in the same cycle.

Same-set bypass
~~~~~~~~~~~~~~~

A lookup reads its word at edge 3, uses it in the compare stage (cycle 5)
and builds its write data from it in the decision stage (cycle 6). Every
write to that word that the read missed, and that was decided before the
use, is taken from the bypass, the newest first. The table follows one
lookup L and the lookups that issued in the read slots before it, each
writing in the write slot two cycles after its decision.

.. list-table::
   :header-rows: 1

   * - lookup
     - read
     - compare
     - decision
     - write
     - seen by L
   * - L-3
     - -3
     - -1
     - 0
     - 2
     - in the macro before L's read
   * - L-2
     - -1
     - 1
     - 2
     - 4
     - from the bypass (written after L's read)
   * - L-1
     - 1
     - 3
     - 4
     - 6
     - from the bypass (decided after L's read)
   * - L
     - 3
     - 5
     - 6
     - 8
     -

Two earlier lookups are therefore in flight, together with any snoop-done
update whose word was built after L's read or written after it. A lookup's
write is held from its decision until the last lookup that missed it has
made its decision, four cycles in all. The compare stage takes the writes
decided up to cycle 4, and the decision stage takes, in addition, an update
built in cycle 5. A presence write always carries a whole, correctly built
word (the writer took every older write from the bypass), so the newest
write to a word replaces the older ones. An LRU write instead merges its own
set's 7 bits into the newest copy of the word, because four sets share it.

Pending-table match
~~~~~~~~~~~~~~~~~~~

The pending table is held in flip-flops. In cycle 5 the lookup's line is
matched against the table as it stands in that cycle, and the match vector
is registered. In cycle 6 the decision corrects it with every change written
at the end of cycle 5 by any source: an entry opened by a decision, a done
mark from a snoop-done, a close by an I/O cache done, and a close by a
presence write. Nothing written earlier can be missed, because the live
table already holds it. A change written at the end of the decision cycle
itself is ordered after the lookup.

Queues and flow control
~~~~~~~~~~~~~~~~~~~~~~~

The request queue has ``SLICE_REQ_DEPTH`` (8) entries and holds requests
that wait as well as new ones. A request leaves it when it completes as a
hit or opens its miss entry, and the slice then pulses ``req_credit``. A
waiting request is looked up again once the entry it matched closes, or,
if it waited for a free way or free entries, once any entry closes. Waiting
requests are taken in any order. The snoop queue has ``SLICE_SNP_DEPTH``
(4) entries and is served in order, and ``fsnp_credit`` pulses when its head
leaves. When both queues have a lookup ready, read slots go to them in turn.
A lookup is issued only if the output that its decision may need is free
(a completion credit for a request, an answer credit for a fabric snoop),
so the pipeline never stops after the read. Snoop-dones and I/O cache dones
are always accepted through a single register.

The slice's outputs use credits for the top-side FIFOs. The slice counters
reset to ``TOP_SLICE_FIFO_DEPTH`` (2), and the top pulses ``snp_credit``,
``ans_credit``, ``binv_credit`` or ``cpl_credit`` when an entry of the
matching FIFO frees.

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
     - 1, 25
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
   * - ``SCPL`` (25)
     - 13:0, 15:14, 21:16, 22, 24:23
     - request tag, result, stream, write, root port

Top level
---------

Input FIFOs
~~~~~~~~~~~

Each root port has a FIFO of four 96-bit entries, and the fabric inbound
port one of four 64-bit entries. The fabric
FIFO's head is sorted every cycle by bit 63 into a snoop queue and a
snoop-done register. The head never stalls, because ``fab_in_ready`` is
withheld while the snoop queue's free entries do not cover every message
already accepted, so a snoop-done is never held behind a fabric snoop.
Snoop-dones go straight to the slice named by tag bits 8:6, which always
accepts them, and I/O cache dones go the same way by bits 8:6 of
``ioc_done_data``.

Crossbar
~~~~~~~~

The crossbar has five sources (the four root FIFO heads for snooped
requests and the fabric snoop queue's head) and eight destinations. Each
slice has its own round-robin arbiter and register, placed beside the
slice, and counts its credits from ``SLICE_REQ_DEPTH`` (requests) and
``SLICE_SNP_DEPTH`` (snoops). A head has one target slice, so it can be
granted by one arbiter only. No-snoop requests go from the FIFO heads to
the memory channel in round robin while ``fab_mem_credit`` allows, and get
their completion (result 3) once sent.

Ordering tracker
~~~~~~~~~~~~~~~~

The tracker keeps, for each of the 64 streams, the number of snooped writes
that have left their FIFO and whose completion has not yet been sent on
their port. Each counter is 9 bits, because a slice can hold at most its
request queue, its miss entries and about four messages in registers, fewer
than 512 requests in the whole filter at the largest accepted table depth.
A stream can gain four and lose four in one cycle.

Acceptance order between FIFOs is kept exactly. At acceptance, each entry
records, for each of the other three FIFOs, that FIFO's write pointer and
whether it then held any entry. The flag clears when that FIFO's read
pointer reaches the recorded value and stays clear, so the entries from the
read pointer up to the recorded pointer are exactly those accepted before,
however often the pointers wrap. Requests accepted in the same cycle on
different ports are not ordered.

A no-snoop write with relaxed ordering 0 waits at its FIFO head while an
older snooped write of its stream is in another FIFO or its stream's count
is not zero. The count may include younger writes that left their FIFO
earlier, which only makes the wait longer. While it waits, the heads of the
other FIFOs that belong to its stream and were accepted after it are held.
A write waits only for older writes and holds only younger requests, so the
waits follow acceptance order and cannot form a cycle. The count must not
include writes still in a FIFO, because a younger held write would then
keep it from reaching zero.

Output arbiters
~~~~~~~~~~~~~~~

Each slice output (snoop, answer, back-invalidate, completion) enters a
two-entry FIFO on the top side. Slices 0 to 3 lie in the west half of the
band and slices 4 to 7 in the east half. In each half a 4-to-1 round-robin
arbiter per message class (snoop, answer, back-invalidate) fills one
register per class. At the snoop channel port a 2-to-1 stage sends one
message a cycle, an answer when a ``fab_snp_rsp_credit`` is held, else a
filter snoop when a ``fab_snp_credit`` is held. Answers and filter snoops
keep separate registers all the way, so a snoop that waits for a credit
never holds an answer back. Back-invalidates take the 2-to-1 stage at the
east end to ``ioc_binv_*``.

Completions are routed by the root port field. Each port has an arbiter
over the eight slices' completion FIFO heads and its own no-snoop
completions, sends one completion a cycle while it holds a
``rcN_cpl_credit``, and tells the ordering tracker when a snooped write has
completed.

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

The registers (see the interface document, section Registers) are kept in
the core domain at the west end of the band. ``cfg_alloc_en`` and
``cfg_way_disable`` go to every slice and ``cfg_err_inject`` to each slice
from its own bit. STATUS bit 0 is the AND of the slices' ``init_done``.
Each ``perr_valid`` pulse adds one to the slice's 8-bit count and fills its
log if the log is empty.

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
takes 0.5 lookups a cycle and the eight slices take 4. Consecutive lines go
to consecutive slices, so four ports sending interleaved addresses at one
request a cycle give each slice 0.5 lookups a cycle, which fills every slot.
Only hits and fabric snoops that miss can run at that rate. Each miss needs
a filter snoop on the snoop channel and brings back a snoop-done on the
fabric inbound port, so misses and answers together are bounded by one a
cycle, and so are fabric snoops and snoop-dones. A snoop-done's update uses
write slots only. A lookup is counted when a slice uses a read slot for a
request or a fabric snoop. The workload run therefore sends interleaved
snooped requests that hit, with fabric snoops, keeps misses within the
snoop channel's bound, and must measure 4.0 lookups a cycle. A second run
measures the miss path against its bound of one a cycle.

Clocks, resets and test
-----------------------

``core_clk`` (850 MHz) and ``reg_clk`` (100 MHz) are asynchronous. The only
crossings are the register bridge and the Gray-coded error counts, each
bounded to one core period with hold not checked. Synchronizers are used
only through ``sync_cell`` and ``reset_sync``.

A reset of one domain alone has the effect given in the interface
document, section Resets. Inside, ``core_rst_n`` is asserted asynchronously
into ``reset_sync`` at the top, and the synchronized reset drives the top's
core logic and every slice's ``core_rst_n``. Core logic uses it as a
synchronous reset, because ASAP7's scan flop has no asynchronous reset. The
root complexes, fabric stop and I/O cache are reset together with the core,
so no message for the filter is in flight when the reset ends and every
credit counter starts at 0. Receivers grant their credits as pulses after
the reset, and pulses that arrive during initialization are counted.
``reg_rst_n`` resets only the ``reg_clk`` half of the bridge. In test mode
the reset synchronizers pass their reset input straight through, so the
reset is controlled from the pin during scan capture.

Scan is full. Every flop except the synchronizers' is a scan flop (SDFH),
and chains are stitched by location after the first global placement.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops (estimate)
     - chain length
   * - each slice
     - 4 (``scan_in[4S+3:4S]``)
     - about 4,500, most of them in the pending table (about 70 an entry)
     - about 1,100
   * - top
     - 8 (``scan_in[39:32]``)
     - about 7,700, most in the FIFOs and the registers beside the slices
     - about 1,000
   * - filter
     - 40
     - about 44,000
     -

A chain holds flops of one clock only, so one of the top's chains carries
the ``reg_clk`` half of the bridge. Both clocks run at 100 MHz in shift
mode. Wide enabled register banks (pending entries, queue storage and FIFO
storage) are clocked through the ``clock_gate`` wrapper around the kit's
ICG cell, whose test enable is ``scan_en`` so that every gated flop shifts.

Partitions and floorplan
------------------------

``filter_slice`` is hardened once and placed eight times. ``snoop_filter``
is flat top logic with the slices as blocks.

The die is planned at 522 by 261 um. Four slices stand along the south edge
and four along the north edge, and the top logic runs east to west in a band
between the two rows. Slice S sits in column S/2 (rounded down, from the
west) and in the south row when S is even. The north row is mirrored about
the x axis, so every slice has its pin edge against the band.

.. list-table::
   :header-rows: 1

   * - direction
     - sum
   * - east to west
     - 4 um edge + 4 slices of 121 um + 3 channels of 10 um + 4 um edge = 522 um
   * - south to north
     - 4 um edge + 100 um slice + 53 um band + 100 um slice + 4 um edge = 261 um

A slice is 121 by 100 um (12,100 um2). At 52% utilization it holds
6,292 um2 of macros and cells, which leaves about 3,400 um2 for cells after
the 2,897 um2 of macros. That is about 0.14 um2 a cell for 24,000 cells,
including about 4,500 scan flops at 0.36 um2. These figures are redone from
the first synthesis. The four presence macros stand in a row along the far
edge, in mirrored pairs whose pin edges face a common logic channel, so
that read data reaches the compare stage in a short distance. The LRU macro
and the pending table lie between the macros and the pin edge.

The band is sized by its horizontal tracks, not by its cells. Per um of
height it offers about 22.2 M2 tracks (seven per 270 nm row, less the
follow-pin rail), 20.8 M4 tracks and 13.7 M6 tracks (after a pair of
0.288 um power straps every 5.4 um). The global router keeps 75% of them,
about 42.5 tracks per um, so the 53 um band has about 2,250 tracks. The
buses that cross the middle of the band need about 1,030 of them.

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
   * - snoop and answer registers of one half
     - 98
   * - back-invalidate register of the west half
     - 60
   * - ordering tracker (streams and write flags of the FIFO entries)
     - 112
   * - crossbar grants, done messages and output credits
     - 56
   * - configuration and parity logs of the east slices
     - 69
   * - total
     - 1,036

That is 46% of the tracks, which leaves room for the band's own local nets
and for detours. Before the 4-to-1 arbitration in each half, the snoop,
answer and back-invalidate buses of four slices crossed the middle and the
36 um band then planned had about 1,530 tracks. The band's 17,000 cells
need about 3,700 um2 (about 7,700 flops at 0.36 um2 and 9,300 other cells),
a seventh of its 27,000 um2.

Channels between slices are 10 um, within the 12 um allowed. Each root
port's FIFO and completion arbiter sit in the band above the south slice in
its column, and its pins lie on the south edge in that column and cross the
slice on M7. The fabric logic (inbound FIFO, snoop and memory channel
ports, ordering tracker) lies in the middle of the band with its pins on
the north edge, the I/O cache logic at the east end with its pins on the
east edge at the band's height, and the register bridge and registers at
the west end beside the clock, reset, register port and scan pins.

Each slice has 345 signal pins (147 in, 198 out) on its 121 um band edge,
with the clock pin at the middle of that edge. On M5 alone they would use
one track in seven.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power
   * - slice
     - M1 to M6
     - M1 and M2 follow-pin rails and M5 and M6 straps, with the M6 straps as the slice's supply pins
   * - top
     - M1 to M7, crossing the slices on M7 only
     - M8 and M9 grid, dropping to each slice's M6 straps

The static IR drop budget of 3% a rail (18.9 mV at 0.63 V) is split as
1.0% (6.3 mV) inside a slice and 2.0% (12.6 mV) from the top's feed points
to the slice pins, because the two drops add. The analysis takes 3 mW for
each 256x64 macro and 1 mW for each 64x28, 13 mW a slice (about 21 mA).

Clock tree
----------

Insertion delay must stay within 600 ps from the ``core_clk`` pin to every
flop and macro, and skew within 100 ps. ``core_clk`` enters on the west
edge at the band's height. A balanced trunk in the band drives four taps at
the slice column centres (64.5, 195.5, 326.5 and 457.5 um from the west
edge), and each tap feeds the clock pins of the slice above and the slice
below, 26.5 um away. The trunk is budgeted at 300 ps to its farthest tap,
with the nearer taps delayed to match, and a slice's own tree at 250 ps.
The 550 ps sum leaves 50 ps for the stubs between tap and slice pin. The
top's own flops are balanced to the slices' mean insertion delay. The SRAM
clock pins are part of each slice's register tree, not a separate macro
tree.

Sizing
------

The plan is 24,000 cells a slice and 17,000 at the top, 209,000 in all. The
pending-table depth (``PT_DEPTH``) is the sizing parameter, 32 planned and
16 to 48 accepted. An entry costs about 150 cells (about 70 flops, a 37-bit
comparator and its write logic), so the accepted range moves a slice by
about 2,400 cells either way and the filter by about 19,000. The depth is
set after the first synthesis to come nearest the planned total. Note that
the flop estimates above already make the top's 17,000 cells tight.

First synthesis
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flops
     - area (um2)
   * - ``filter_slice`` (``PT_DEPTH`` 32)
     - 24,000
     - to be filled from the first synthesis run
     - to be filled from the first synthesis run
     - to be filled from the first synthesis run
   * - ``snoop_filter`` top logic
     - 17,000
     - to be filled from the first synthesis run
     - to be filled from the first synthesis run
     - to be filled from the first synthesis run
   * - whole filter
     - 209,000
     - to be filled from the first synthesis run
     - to be filled from the first synthesis run
     - to be filled from the first synthesis run

Timing budgets
--------------

Every slice port is registered on both sides, so each crossing between top
and slice is one flop-to-flop path. Of the 1,176 ps period, 700 ps (60%)
are given to the outside of the slice (the top register's clock to output,
the band's wire and repeaters to the slice edge, and the skew between the
top's tree and the slice's). The slice keeps 476 ps, less the 35 ps of
setup uncertainty, for its pin buffer, its wire and its register's setup,
and the same for an output register's clock to output and its wire to the
pin. The fastest outside path is taken as 0 ps, so hold at these ports is
closed inside the slice. Scan ports get 40% of the 10 ns shift period.
The top's ports have the budgets of the requirements (root ports 530 ps,
fabric 420 ps, I/O cache 470 ps, register port 5 ns on ``reg_clk``), with
a BUFx4 driver and a 10 fF load at every port.

The macros have only a typical Liberty view (0.7 V, 25 C), so their cell
delays carry a 10% derate where other cells carry 5%. The typical view
gives 218 ps from clock to read data and 50 ps of setup on the address and
enable pins, or about 240 ps and 55 ps derated. Every figure for a path
through a macro rests on that view and is an estimate, including the read
data path into the cycle 4 register and the address path in cycle 3.

Verification
------------

The message protocol and the slice pipeline are to be checked with two
Murphi models before the slice RTL is complete, and what they find is to be
added to this specification. A SystemVerilog reference model, written from
this specification and the interface document, drives the scoreboard of the
top-level testbench. Both models and the testbench are planned. The
findings of the plan's review and their covering runs are listed in the
design review document.
