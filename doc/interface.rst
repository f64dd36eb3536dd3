Snoop filter interface
======================

The snoop filter (`snoop_filter`) tracks the lines held by the I/O die's
I/O cache. Root complexes send it their DMA requests, the fabric sends it
snoops, and the filter decides which requests must snoop the cores and
which snoops must reach the I/O cache. This page specifies what is seen at
the ports and registers of `snoop_filter`. Every figure that a testbench
needs is given here once.

All ports except the register port are synchronous to `core_clk`. Every
input and output is registered at the boundary, so an input is seen by the
filter one cycle after it is driven and an output changes one cycle after
the filter decides it.

Addresses
---------

Addresses are 46-bit byte addresses. A line is 64 bytes, so the line
address is bits 45 to 6. Bits 8 to 6 select one of eight slices, bits 16 to
9 select one of 256 sets in that slice, and bits 45 to 17 form the 29-bit
tag. Consecutive lines go to consecutive slices.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - `core_clk`
     - 1
     - in
     - core clock, 850 MHz
   * - `core_rst_n`
     - 1
     - in
     - core reset, active low, asserted asynchronously
   * - `reg_clk`
     - 1
     - in
     - register port clock, 100 MHz, asynchronous to `core_clk`
   * - `reg_rst_n`
     - 1
     - in
     - register port reset, active low, asserted asynchronously
   * - `rcN_req_valid`, `rcN_req_ready`
     - 1, 1
     - in, out
     - root port N request handshake (N is 0 to 3)
   * - `rcN_req_data`
     - 96
     - in
     - root port N request
   * - `rcN_cpl_valid`
     - 1
     - out
     - root port N completion
   * - `rcN_cpl_data`
     - 32
     - out
     - completion content
   * - `rcN_cpl_credit`
     - 1
     - in
     - one completion credit returned a cycle
   * - `fab_in_valid`, `fab_in_ready`
     - 1, 1
     - in, out
     - fabric inbound handshake (snoops and snoop-done messages)
   * - `fab_in_data`
     - 64
     - in
     - fabric inbound message
   * - `fab_snp_valid`
     - 1
     - out
     - filter snoop or snoop answer
   * - `fab_snp_data`
     - 96
     - out
     - snoop channel message
   * - `fab_snp_credit`
     - 1
     - in
     - one credit for the snoop class returned a cycle
   * - `fab_snp_rsp_credit`
     - 1
     - in
     - one credit for the answer class returned a cycle
   * - `fab_mem_valid`
     - 1
     - out
     - memory request
   * - `fab_mem_data`
     - 96
     - out
     - memory request content
   * - `fab_mem_credit`
     - 1
     - in
     - one memory request credit returned a cycle
   * - `ioc_binv_valid`, `ioc_binv_ready`
     - 1, 1
     - out, in
     - back-invalidate handshake to the I/O cache
   * - `ioc_binv_data`
     - 64
     - out
     - back-invalidate content
   * - `ioc_done_valid`
     - 1
     - in
     - back-invalidate done, always accepted
   * - `ioc_done_data`
     - 9
     - in
     - tag of the back-invalidate that is done
   * - `reg_req`, `reg_ack`
     - 1, 1
     - in, out
     - register port four-phase handshake, on `reg_clk`
   * - `reg_write`
     - 1
     - in
     - 1 for a write
   * - `reg_addr`
     - 5
     - in
     - register word address
   * - `reg_wdata`, `reg_rdata`
     - 32, 32
     - in, out
     - write and read data
   * - `scan_en`, `test_mode`
     - 1, 1
     - in
     - scan shift enable and test mode, 0 in functional operation
   * - `scan_in`, `scan_out`
     - 40, 40
     - in, out
     - scan chains: 0 to 31 are the slices' (slice S has 4S to 4S+3), 32 to 39 the top's

Handshakes
----------

A valid/ready transfer happens in each cycle in which both are 1 at the
clock edge. The sender must hold its data while valid is 1 and ready is 0.
A data output is undefined while its valid is 0, and can be unknown in
simulation after a reset.
`rcN_req_ready` and `fab_in_ready` are driven from registers. They are 0
from the third rising edge of `core_clk` after `core_rst_n` falls until the
slices have finished initializing.

A credit channel carries one message in each cycle in which valid is 1.
The filter sends a message only while it holds a credit of that channel,
and each send uses one. The receiver returns a credit by driving its
credit input to 1 for one cycle, one pulse for each credit. Every credit
counter resets to zero, so after `core_rst_n` ends the receiver grants its
initial credits as pulses. The filter counts a pulse that it samples on the
third rising edge of `core_clk` after `core_rst_n` rises or later, so a
receiver drives its first pulse after the second edge. Credits that arrive
while the filter is initializing are counted. A counter holds at most 15 credits, and a
receiver must never have more than 15 outstanding.

Root requests
-------------

.. list-table::
   :header-rows: 1

   * - bits of `rcN_req_data`
     - field
   * - 45:0
     - byte address
   * - 51:46
     - stream (0 to 63)
   * - 52
     - write (1) or read (0)
   * - 53
     - no-snoop
   * - 54
     - relaxed ordering
   * - 68:55
     - request tag, chosen by the root port
   * - 93:69
     - attributes, carried unchanged to the memory request
   * - 95:94
     - reserved, must be 0, ignored

Every accepted request gets exactly one completion on the completion
channel of its own root port. Completions may return in any order and are
matched by their tag.

.. list-table::
   :header-rows: 1

   * - bits of `rcN_cpl_data`
     - field
   * - 13:0
     - request tag
   * - 15:14
     - result
   * - 21:16
     - stream
   * - 22
     - write
   * - 31:23
     - reserved, driven 0

.. list-table::
   :header-rows: 1

   * - result
     - meaning
   * - 0
     - held by the I/O cache: a snooped request hit a valid line
   * - 1
     - snooped and allocated: the cores were snooped and the line is now tracked
   * - 2
     - snooped without allocation: the cores were snooped and the line is not tracked
   * - 3
     - memory request sent: a no-snoop request, sent on `fab_mem_*`

Fabric inbound
--------------

.. list-table::
   :header-rows: 1

   * - bits of `fab_in_data`
     - fabric snoop (bit 63 is 0)
     - snoop-done (bit 63 is 1)
   * - 39:0
     - line address (byte address bits 45 to 6)
     - bits 8:0 are the filter snoop's tag
   * - 51:40
     - snoop identifier, returned in the answer or passed to the I/O cache
     - ignored
   * - 62:52
     - ignored
     - ignored

The filter accepts at most one inbound message a cycle and sorts them by
kind at the head of its input FIFO. A snoop-done behind a fabric snoop that
cannot enter the four-entry snoop queue shared by all slices waits with it.

Snoop channel
-------------

.. list-table::
   :header-rows: 1

   * - bits of `fab_snp_data`
     - filter snoop (bit 95 is 0)
     - answer (bit 95 is 1)
   * - 39:0
     - line address
     - line address
   * - 48:40
     - tag: slice in bits 48:46, pending entry in bits 45:40
     - snoop identifier, bits 8:0
   * - 49
     - write: the request that caused the snoop is a write
     - snoop identifier, bit 9
   * - 51:50
     - 0
     - snoop identifier, bits 11:10
   * - 94:52
     - 0
     - 0

A filter snoop uses a credit of `fab_snp_credit`, and an answer uses one
of `fab_snp_rsp_credit`. Answers go ahead of filter snoops when both are
ready. An answer always means "not present": the line is not held by the
I/O cache. The fabric must sink answers without waiting on any request,
and must answer each filter snoop with exactly one snoop-done that carries
its tag.

Memory requests
---------------

`fab_mem_data` bits 93 to 0 are the accepted request's bits 93 to 0, and
bits 95 to 94 hold the root port number. A no-snoop request completes with
result 3 after its memory request has been sent (see ordering below).

I/O cache
---------

.. list-table::
   :header-rows: 1

   * - bits of `ioc_binv_data`
     - field
   * - 39:0
     - line address
   * - 48:40
     - tag: slice in bits 48:46, pending entry in bits 45:40
   * - 49
     - forwarded fabric snoop (1) or eviction of a victim (0)
   * - 61:50
     - snoop identifier of the forwarded fabric snoop, 0 for a victim
   * - 63:62
     - 0

The I/O cache drops the line on a back-invalidate and answers the fabric
itself for a forwarded snoop. It drops a line only on a back-invalidate,
since the filter has no port for evictions. It must accept back-invalidates without
waiting on the filter, and it returns exactly one done for each
back-invalidate, with the tag in `ioc_done_data`, in any order.
Back-invalidates for one line are sent in the order in which the filter
decided them.

A back-invalidate is sent only after every completion that its slice
decided before it has been sent on its root port, and a completion with
result 0 only after every completion with result 1 of its line that was
decided before it. While a back-invalidate of a line is open (from its
decision until its done arrives), no request for that line completes with
result 0 or 1. The I/O cache therefore sees the completions and
back-invalidates of a line in the order in which the filter decided them,
except that two completions with result 0, or one with result 2 and
another, can reach their root ports in either order; neither result
changes what the I/O cache holds. It fills a line on a completion with
result 1 and keeps no line for result 2. A back-invalidate removes the line and every
fill of it whose completion was sent before the back-invalidate, even if
the data of that fill arrives later. The fill of a completion sent after
the back-invalidate is kept. A back-invalidate can wait for completions
that have no credit, so a root complex must return its completion credits
without waiting for the I/O cache or the fabric.

Normal operation
----------------

Each slice holds a presence array of 256 sets by 8 ways and a pending
table of 41 entries (the depth set in the specification, section on
sizing). A way is invalid, pending or valid, and carries a
parity bit over its tag and state. A pending entry is one of three kinds:
a miss entry, which waits for a snoop-done; a victim entry, which waits for
the I/O cache's done of an eviction; and a forward entry, which waits for
the I/O cache's done of a forwarded fabric snoop. A pending entry matches a
request or snoop whose line address equals its own.

A snooped request (no-snoop bit 0) is looked up in the slice of its
address.

.. list-table::
   :header-rows: 1

   * - snooped request finds
     - outcome
   * - a valid way with good parity holds the line
     - completion with result 0; the way becomes the most recently used
   * - a matching pending entry, or a pending way holding the line
     - the request waits in the slice and is looked up again after that entry, or the lowest numbered of several, closes
   * - no match, a way can be allocated, and the table has the free entries that the miss needs
     - the way becomes pending, a miss entry opens, and a filter snoop is sent when a snoop credit allows; on its snoop-done the way becomes valid, the entry closes and the completion (result 1) follows
   * - no match, no way is enabled with good parity or allocation is disabled, and the table has the free entries that the miss needs
     - a miss entry opens without a way, a filter snoop is sent; on its snoop-done the entry closes and the completion (result 2) follows
   * - no match, and allocation is enabled and every enabled way of good parity is pending, or the table has too few free entries
     - the request waits in the slice and is looked up again later

A way can be allocated when allocation is enabled and the way is enabled,
has good parity and is not pending. An invalid such way is taken first (the
lowest numbered). Else the victim is the way that the pseudo-LRU tree
points to if it is valid, enabled and of good parity, or the lowest
numbered way that is. The victim's line gets a back-invalidate (bit 49 is
0), and a victim entry opens for it. An allocated way becomes the most
recently used. A miss opens its entries only while at least two entries of
the table then stay free, so that a fabric snoop never waits for a
snoop-done. While the slice's update guard holds (see the specification,
section Update guard), a lookup finds no free entry.

A fabric snoop is looked up in the slice of its address. The first row
that applies decides its outcome.

.. list-table::
   :header-rows: 1

   * - fabric snoop finds
     - outcome
   * - a valid way with good parity holds the line
     - the way becomes invalid, a forward entry opens, and a back-invalidate (bit 49 is 1) is sent
   * - a matching victim or forward entry
     - a forward entry opens and a back-invalidate is sent, behind the earlier one
   * - a way of its set has bad parity
     - a forward entry opens and a back-invalidate is sent; no way changes
   * - a matching miss entry whose snoop-done has arrived
     - the snoop waits until that entry closes and is looked up again
   * - a matching miss entry whose snoop-done has not arrived
     - answer at once
   * - no match
     - answer at once
   * - a case that needs an entry, and the table is full
     - the snoop waits until an entry closes

A snoop-done closes its miss entry: the way becomes valid (or nothing is
written for a miss without a way) and the completion is sent. A miss entry
beside which a forward entry of the same line opened (through the
bad-parity row) ends differently: on its snoop-done its way becomes invalid
and the completion carries result 2, because that back-invalidate can reach
the I/O cache before or after the fill. An I/O cache
done closes its victim or forward entry. A snoop-done or done whose tag
names no open entry of the expected kind is ignored.

The completion of a miss is sent at most 531 cycles after its snoop-done is
accepted, or after every fabric snoop accepted before it has been answered
or forwarded to the I/O cache if that is later, counting only the cycles in
which every root port holds a completion credit. The testbench starts the
count at the acceptance in every case. The bound follows from the slice's
update guard (see the specification, section Update guard): up to 6 cycles
to the slice's done mark, 210 write slots of two cycles to the start of the
update, and up to 105 cycles from there to the root port behind the
completions queued ahead. A root port that withholds its completion credits
delays the completions of the other ports' misses in the same slices, and
the count stops while it does.

A lookup sees every update to its set that was decided before it, however
close: a request or snoop looked up in the cycle after a snoop-done, done
or earlier lookup of the same line sees that change. Requests that wait
are looked up again in any order relative to other waiting requests. How
often a waiting request or fabric snoop is looked up again is not
specified, and PERR_COUNT counts each of those lookups.

Ordering
--------

Requests accepted on one root port in one stream are kept in their order
of acceptance. Requests accepted in one cycle on different ports are
unordered. A no-snoop request skips the lookup and is sent on `fab_mem_*`
from its FIFO head, except that a no-snoop write with relaxed ordering 0
waits at its FIFO head while any snooped write of its stream that was
accepted before it (on any port) has not yet had its completion sent.
While it waits, requests of that stream that were accepted after it on
other ports are held at their FIFO heads. A no-snoop read, or a no-snoop
write with relaxed ordering 1, never waits for other requests. Snooped
requests of one stream may complete in any order.

Parity and errors
-----------------

A way whose parity fails is treated as possibly held. A fabric snoop to
its set is forwarded to the I/O cache, a request to its set that does not
hit a good way snoops the cores, and the lookup is logged. Hardware never
allocates, invalidates or rewrites such a way, and every write of a
presence word puts the other way of the word back as it was read, parity
bit included.

Registers
---------

Registers are 32 bits wide, at word addresses on `reg_addr`. Bits and
addresses that the table does not name read 0 and ignore writes. A register port transfer is
four-phase: the master sets `reg_write`, `reg_addr` and `reg_wdata` and
then raises `reg_req`; the filter performs the access and raises `reg_ack`
with `reg_rdata` valid; the master lowers `reg_req`; the filter lowers
`reg_ack`. Inputs must stay stable while `reg_req` is 1, and `reg_rdata`
stays stable while `reg_ack` is 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
   * - 0
     - STATUS
     - 0: the slices have finished initializing; since `reg_ack` is withheld until then, a read returns 1
     - 0
     - read
   * - 1
     - CTRL
     - 0: allocation enable
     - 1
     - read, write
   * - 2
     - WAY_DISABLE
     - 7:0: way N is not allocated while bit N is 1; a write with all eight bits 1 is ignored
     - 0
     - read, write
   * - 3
     - ERR_INJECT
     - 7:0: while bit S is 1, the next presence write of an allocation in slice S stores its new way with inverted parity, and bit S then clears
     - 0
     - read, write
   * - 8 to 15
     - PERR_COUNT0 to 7
     - 7:0: lookups in slice S that found a way with bad parity, modulo 256
     - 0
     - read
   * - 16 to 23
     - PERR_LOG0 to 7
     - 31: valid; 10:8: lowest bad way; 7:0: set of the first lookup with bad parity since the log was cleared; writing 1 to bit 31 clears the log
     - 0
     - read, write 1 to clear

Resets
------

`core_rst_n` resets the core domain: every queue, FIFO, pending entry,
credit counter and register (to the values above) is cleared and every
message in flight is dropped. The root complexes, the fabric stop and the
I/O cache are reset with it, so the I/O cache holds no line and no message
for the filter is in flight when it ends. The presence and LRU memories
keep their contents through a reset, so after `core_rst_n` ends each slice
writes every presence word (every way invalid, parity good) and every LRU
word, which takes 256 cycles. Until then no port accepts a transfer,
`reg_ack` is not raised, and STATUS bit 0 reads 0.

Both resets may fall and rise at any time. Each is sampled by a
synchronizer of its own clock, so the logic behind it is held from the third
edge of that clock after the pin falls and leaves reset on the third edge
after the pin rises. A reset must stay low for at least three cycles of its
clock with the clock running; a shorter pulse may be missed.

`reg_rst_n` resets only the register port's half of the bridge. It does
not change any register, queue or traffic in the core domain.

A reset of either domain holds both halves of the register bridge in reset
until each half has seen the other enter and leave reset. A transfer in
progress when either reset pin falls is abandoned. From that fall `reg_ack`
is not raised, and falls if it is 1, until both halves have left reset and
the slices have initialized. The core domain performs no register access
from the third edge of `core_clk` after `reg_rst_n` falls. If `reg_req` is
still 1 once both halves have left reset (and the slices have initialized),
the transfer is performed again from the start. A write can therefore
take effect twice. For PERR_LOG and ERR_INJECT this can clear a log taken
in between or arm a second injection, so software reads them back after a
reset of `reg_rst_n` alone.

Test
----

`scan_en` and `test_mode` are 0 in functional operation. In scan shift
(`scan_en` 1, both clocks at 100 MHz) every flip-flop except the register
bridge's synchronizer flops, which have an asynchronous clear, shifts from
`scan_in[N]` to `scan_out[N]`. The stages of the two reset synchronizers
are on the chains. Each chain holds
flops of one clock only.
