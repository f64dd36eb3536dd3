Interface document against the RTL
==================================

Three statements of the interface document did not match the RTL. The
change is to the documents only. Each statement was read against the RTL
named below, and no simulation was run.

Snoop-done behind a fabric snoop
--------------------------------

Fabric inbound said that a snoop-done is never held behind a fabric snoop
that waits. In ``top_fabric_in`` a snoop-done at the head of the
four-entry input FIFO leaves at once (``sdone_valid``), and a fabric snoop
at the head leaves only into ``u_snoop_queue`` (``top_skid``, ``DEPTH``
4) while that queue is not full (``queue_push``). A snoop-done behind it
waits, whatever its slice. The queue is shared by the eight slices, and
its head leaves only with a snoop credit of its own slice (``credit_ok``,
reset to ``SLICE_SNP_DEPTH``, 4). A slice returns that credit
(``fsnp_credit``) only when a snoop leaves its snoop queue, that is when
the snoop is answered or forwarded (``ACT_LEAVE`` in ``slice_decide``). A
snoop that waits for an entry keeps its slot, and no snoop is issued
without answer room (``snp_ok`` needs ``ans_room``). Both reported cases
(answer credits withheld, and ``ioc_binv_ready`` held at 0 while
forwards fill the table) therefore hold a snoop-done of another slice.

The 531-cycle bound of Normal operation now starts at the later of the
snoop-done's acceptance and the answer or forward of every fabric snoop
accepted before it. By then every such snoop has left the input FIFO, so
at most three snoop-dones are ahead, which the 6-cycle term of the bound
already covers (``DONE_PATH`` in ``sf_ref_model.sv``). The testbench still
starts its count at acceptance (``snoop_done_delivered`` is called on the
``fab_in`` handshake), which is stricter than the document. The integration
manual's Known weaknesses item now gives the same start. The
specification's Input FIFOs paragraph called the wait bounded. It ends,
but no figure bounds it, and it now says so.

Repeated lookups and PERR_COUNT
-------------------------------

In ``slice_decide`` a request that matches open entries waits for
``live_index``, the lowest numbered match (``slice_first_one``). A fabric
snoop waits for the lowest numbered done miss entry (``done_index``), or
for any close when it needs an entry and none is free. In
``slice_lookup_queue`` a lookup that waits for one entry is woken by either
close input naming it: the update's close (``close_a``) or the registered
I/O cache done (``close_b``, not checked against the table). A lookup that
waits for any entry is woken by every close, also one in the cycle before
its decision (``close_before``). Every decision with ``r_bad`` raises
``perr_valid``, waits included, and ``top_reg_core`` adds each pulse to
the slice's count. The request table now names the lowest numbered entry,
and Normal operation says that the number of repeated lookups is not
specified and that PERR_COUNT counts each of them.

Rows of the request table
-------------------------

``slice_decide`` checks the cases in this order: ``req_wait_entry`` (any
open match), ``req_hit``, ``req_no_way``, ``req_alloc``, and otherwise
``req_wait_any``. ``req_no_way`` needs ``!(alloc_enable && r_usable)`` and
``r_free_miss`` (three free entries), and ``req_alloc`` needs
``alloc_enable``, a way that is enabled, of good parity and not pending,
and ``r_free_victim`` (four) or ``r_free_miss``. Under the update guard's
``hold`` all three free flags are 0 (``filter_slice``).

.. list-table::
   :header-rows: 1

   * - case
     - rows that applied before
     - RTL outcome
     - row that applies now
   * - allocation disabled, every enabled way of good parity pending, at least three entries free
     - 4 and 5
     - miss without a way, result 2
     - 4
   * - allocation disabled, fewer than three entries free
     - 4 and 5
     - wait for any close
     - 5
   * - no way enabled with good parity, fewer than three entries free
     - 4 and 5
     - wait for any close
     - 5
   * - a way can be allocated, too few entries free for the miss (and its victim)
     - 3 and 5
     - wait for any close
     - 5
   * - allocation disabled, an enabled invalid or valid way of good parity, at least three entries free
     - 3 and 4
     - miss without a way, result 2
     - 4
   * - hold set, entries free
     - 3 or 4
     - wait for any close
     - 5

The last two cases were not in the report. For the fifth, "a way can
be allocated" now includes allocation being enabled. For the last, the
paragraph after the table says that a lookup finds no free entry while the
update guard holds, which also covers the fabric snoop row for a full
table.

Not checked
-----------

No run drives a snoop-done behind a fabric snoop, so the later start of
the bound and the testbench's stricter count were not exercised, and the
testbench has no check of the new start. Row 5 reads "every enabled way of
good parity is pending" as implying at least one such way; with none, the
RTL takes row 4. The case in row 2 of a pending way of good parity that
no open entry matches waits for any close in the RTL (``r_hit_pending``
with no match), not for an entry. It was not found reachable and was left
as it was. The design review's MF-7 row still quotes the bound from the
snoop-done and was not changed.
