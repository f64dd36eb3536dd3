Completion FIFO age order in the bench
======================================

The completion FIFO beside each slice (``top_cpl_fifo``) stores four
entries in slots ordered by an age matrix, in which ``older_q[j][i]`` set
means that slot j holds the older entry. Each root port is offered its own
oldest entry. When a port takes its head, ``next_slot`` picks the waiting
entry of that port that no other waiting entry of the port is older than.
A new entry takes the lowest free slot, so once entries have left out of
slot order a younger entry can lie in a lower slot than an older one.

Survivor
--------

The sign-off's mutant check runs every bench run of the design on each
fault of the synthesized netlist. It left one survivor in this logic::

   rtl/top_cpl_fifo.sv:89: g_side[6].u_side.u_cpl_fifo.older_q[1] stuck at 1 in
   'waiting[j] && older_q[j][i]', in the logic of g_side[6].u_side.u_cpl_fifo.next_slot

``older_q`` is packed as ``[3:0][3:0]``, so bit 1 is ``older_q[0][1]``
(slot 0 older than slot 1). Read as 1 in ``next_slot``, it hides slot 1
behind slot 0 whenever both wait for one port. When slot 1 holds the older
entry, slot 0 is hidden behind slot 1 too, and at the take of the head
``next_slot`` is empty while ``next_any`` is set. The FIFO keeps a head
without a slot and offers it with all-zero data, so the root port sends a
completion of tag 0, and the two waiting entries never leave.

Cause
-----

The state needs a root port whose completion credits are spent, with its
head and two more entries in one FIFO, the older of the two in the higher
slot. Only another port's entries leaving a lower slot first can put the
younger one below. The bench withholds completion credits in ``collide``,
``throughput`` and ``stress``, but in the count below only the stress run
ever left two entries of one port waiting behind its head, and only in the
three slices it sends to.

A scratch copy of the FIFO, with a mutant that a plusarg selects in one
slice, counted at every take the age bits that decide the next head. A bit
``older_q[j][i]`` decides at value 1 when slot i holds the oldest waiting
entry and slot j another one, and at value 0 when slot j holds the only
waiting entry older than the one in slot i. The four bits with i equal to
j always decide at value 1 when their slot is picked, and at value 0 they
change nothing. With the mutant in place the old bench passed all twelve
runs in Verilator. Over those runs, without the mutant, the bits between
two slots decided as follows:

.. list-table::
   :header-rows: 1

   * - slices
     - bits deciding at 1 (of 12)
     - bits deciding at 0 (of 12)
     - survivor's state reached
   * - 6 (``stress`` only)
     - 6
     - 4
     - never
   * - 0, 3 (``stress`` only)
     - 1
     - 1
     - never
   * - 1, 2, 4, 5, 7
     - 0
     - 0
     - never

The stress run sends requests only to slices 0, 3 and 6. In every other
run each take found at most one entry of its port waiting.

Test
----

The order run gains a phase after its relaxed ordering cases. Each port
first reads its own line in every slice (set 240 plus the port, tag
1340), so that later reads of those lines hit with result 0 and no fabric
traffic, and a set never has hits of two ports in flight. Every port then
withholds its credits and spends the ones it holds on no-snoop reads, and
the phase fails if any port still holds one. The root-port agent has a new
knob, ``credit_grant``, which lets an exact number of credits through a
hold.

Eight rounds follow. In round r port r mod 4 is the held port, and the
other three ports follow in order. Slice s takes shape (r + s) mod 8, so
every slice takes every shape once. In a shape, four waves of hits 32
cycles apart fill slots 0 to 3 with the held port's head and one entry of
each other port. The other ports then get one credit for each slice in
turn, and after each grant the held port reads again in every slice, so its
entries refill the freed slots in the shape's order. In shapes 4 to 7 the
middle slot is refilled by the first port instead, so two entries wait.
Then the held port gets exactly as many credits as it has entries, and in
every slice its completions must arrive in the order of its requests.

.. list-table::
   :header-rows: 1

   * - shape
     - head slot
     - waiting slots, oldest first
   * - 0
     - 3
     - 0, 1, 2
   * - 1
     - 0
     - 3, 2, 1
   * - 2
     - 1
     - 2, 0, 3
   * - 3
     - 2
     - 1, 3, 0
   * - 4
     - 2
     - 1, 0
   * - 5
     - 1
     - 0, 2
   * - 6
     - 0
     - 3, 1
   * - 7
     - 0
     - 2, 3

The four three-entry shapes make every bit between two slots decide at
value 1, and the two-entry shapes add the four bits at value 0 that the
three-entry shapes leave out. The scratch count confirms it in every
slice, and the survivor's state (slots 0 and 1 waiting, slot 1 the older)
is reached twice in each slice, in shapes 3 and 4. The phase adds 2,493
cycles to the order run in Verilator.

Mutants
-------

Each scratch mutant forces one bit of ``older_q`` inside ``next_slot`` of
one slice, as the survivor does. All were run in Verilator, built as the
sign-off builds the bench, on the extended order run. The survivor was run
on all twelve runs and only ``order`` fails. Every failing run but the
last ends at the 60,000-cycle watchdog. The last row reads the whole
matrix transposed in slice 3, so the FIFO picks the youngest waiting
entry. Every completion still arrives, and all 12 errors of that run come
from the phase's age check.

.. list-table::
   :header-rows: 1

   * - slice
     - fault in ``next_slot``
     - run
     - first error
   * - 6
     - ``older_q[0][1]`` at 1 (the survivor)
     - ``order``
     - ``ERROR cycle 3358: rc1 completion for tag 0 that is not outstanding``
   * - 0
     - ``older_q[1][0]`` at 1
     - ``order``
     - ``ERROR cycle 1856: rc0 completion for tag 0 that is not outstanding``
   * - 0
     - ``older_q[1][0]`` at 0
     - ``order``
     - ``ERROR cycle 3060: rc0 completion for tag 125 that is not outstanding``
   * - 3
     - ``older_q[2][3]`` at 1
     - ``order``
     - ``ERROR cycle 3656: rc2 completion for tag 0 that is not outstanding``
   * - 3
     - ``older_q[2][3]`` at 0
     - ``order``
     - ``ERROR cycle 3270: rc0 tag 96 did not complete within 200 cycles``
   * - 3
     - ``older_q[0][1]`` at 1
     - ``order``
     - ``ERROR cycle 1859: rc0 completion for tag 0 that is not outstanding``
   * - 0
     - ``older_q[0][1]`` at 1
     - ``order``
     - ``ERROR cycle 2758: rc3 completion for tag 0 that is not outstanding``
   * - 6
     - ``older_q[1][0]`` at 0
     - ``order``
     - ``ERROR cycle 3874: rc2 tag 161 did not complete within 200 cycles``
   * - 3
     - whole matrix transposed
     - ``order``
     - ``ERROR cycle 1875: slice 3 shape 3: rc0 tag 48 completed at cycle 1867, not after the older tag 40 at cycle 1875``

In the simulator, every bit of every slice was forced in turn on the order
run: the twelve bits between two slots at 0 and at 1 and the four others
at 1, 224 mutants. All 224 fail, 189 first on a completion for a tag that
is not outstanding and 35 on a completion that does not arrive. In the
simulator the phase's credit check also failed on a scratch copy of the
bench that leaves one credit unspent (``rc0 still holds 1 completion
credits``).

Clean runs
----------

The clean RTL passes all twelve runs with the extended bench in Verilator,
built as the sign-off builds it, and also with the completion credit checks
and with the update guard checks bound in. The extended order run also
passes in the simulator (11,074 cycles there, against 10,965 in
Verilator). Times are wall times of one run each, with the old and the
extended bench run one after the other on the same machine. That machine
took 59.55 s for the old bench's twelve runs, where ``r27`` took 38.7 s.

.. list-table::
   :header-rows: 1

   * - run
     - old bench (s)
     - extended bench (s)
   * - ``workload``
     - 21.77
     - 22.24
   * - ``throughput``
     - 7.46
     - 7.09
   * - ``misspath``
     - 0.69
     - 0.85
   * - ``latency``
     - 0.26
     - 0.33
   * - ``collide``
     - 3.98
     - 4.49
   * - ``table``
     - 0.56
     - 0.50
   * - ``order``
     - 1.24
     - 1.67
   * - ``parity``
     - 6.42
     - 6.50
   * - ``core_reset``
     - 14.36
     - 16.78
   * - ``reg_reset``
     - 0.48
     - 0.59
   * - ``random``
     - 1.26
     - 1.21
   * - ``stress``
     - 1.07
     - 1.44
   * - all twelve
     - 59.55
     - 63.69

Only the order run changed. The other eleven print the same logs and
cycle counts as before, so their differences are the machine's noise. Ten alternating runs of the order run alone took 1.133 to 1.414 s
(median 1.233 s) with the old bench and 1.503 to 1.751 s (median 1.612 s)
with the extended one. The phase costs about 0.38 s here, which at
``r27``'s speed is about 0.25 s, for about 39.0 s in all.

Limits
------

- The bench cannot see the slots. The placement rests on the 32-cycle gap
  between waves of hits. With 16 cycles every slice still reached every
  bit, while with 12 slices 6 and 7 lost some and the run still passed, so
  a slower hit path would thin the phase without failing it.
- A shape runs in each slice with one held port, so each port is the held
  port in two shapes of each slice. A fault that reaches only one port's
  copy of the ``next_slot`` logic is found only where that port's shapes
  make the bit decide.
- The phase draws addresses from the bench's generator, so the order run's
  random phase after it sends other traffic than before.
