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

The check mutates one use of the bit, not the register. In the mutated
netlist of ``r29: signoff/snoop_filter`` (commit ``9954abc``) the fault
stands at a single place::

   assign _033545_ = _033356_ && _054919_;
   assign _054919_ = _031654_[1] | _055084_[2];

``_031654_`` is row 0 of slice 6's ``older_q`` (``older_q[0][3:0]``), and
``_055084_[2]`` is the select of mutant 2. ``_033356_`` is
``slot_valid_q[0] && slot_key_q[0][3] && !head_slot_q[3][0]``, which is
``waiting[0]`` for root port 3. The key register it reads is clocked
through ``g_side[6].u_side.u_cpl_fifo.g_slot[0].u_gate``. The copies of the
term for ports 0 to 2 (``_032123_``, ``_032622_``, ``_033101_``) and the
matrix update read ``_031654_[1]`` unchanged. The fault is therefore
``older_q[0][1]`` (slot 0 older than slot 1) read as 1 in port 3's
``next_slot`` of slice 6 only. It hides slot 1 behind slot 0 whenever slot
0 waits for port 3. When slot 1 holds port 3's oldest waiting entry,
slot 0 is hidden behind slot 1 too, and at the take of the head
``next_slot`` is empty while ``next_any`` is set. The FIFO keeps a head
without a slot and offers it with all-zero data, so the root port sends a
completion of tag 0, and the waiting entries never leave.

Cause
-----

The state needs port 3's completion credits spent, with its head and at
least two more entries in slice 6's FIFO, the oldest waiting one in slot 1
and another in slot 0. Only another port's entries leaving a lower slot
first can put the younger one below. The bench withholds completion
credits in ``collide``, ``throughput`` and ``stress``, but in the count
below only the stress run ever left two entries of one port waiting behind
its head, and only in the three slices it sends to.

A scratch copy of the FIFO counted at every take the age bits that decide
the next head. A fault that forces ``older_q[j][i]`` to 1 changes the pick
when slot i holds the oldest waiting entry and slot j another one. A fault
that forces it to 0 changes the pick when slot j holds the only waiting
entry older than the one in slot i. The four bits with i equal to j change
the pick when forced to 1 whenever their slot is picked, and forced to 0
they change nothing. Over the old bench's twelve runs, without a fault, the
bits between two slots decided as follows:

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

First phase
-----------

The order run's first phase (commit ``02fdd80``, run in ``r29``) had eight
rounds. Round r held port r mod 4, and slice s took shape (r + s) mod 8 of
eight shapes, four with three entries waiting and four with two. Every
slice met every shape, but each port was held in only two shapes of each
slice. Each
port has its own copy of the ``next_slot`` logic, and a fault in one copy
is seen only in that port's shapes. In slice 6, port 3 was held in shape 1
(head in slot 0, waiting 3, 2, 1) and shape 5 (head in slot 1, waiting 0,
2). Neither has slots 0 and 1 both waiting with slot 1 the older. The two
shapes that have (3 and 4) fell to ports 1 and 2 in slice 6.

The scratch mutants of that phase forced a bit in all four ports' copies at
once. The stand-in for the survivor therefore failed in shape 3 on port 1
(``ERROR cycle 3358: rc1 completion for tag 0 that is not outstanding``),
which a fault in port 3's copy alone cannot do. All 224 single-bit faults
in the simulator failed too, while the sign-off's mutant survived. The
sign-off's own mutated bench of ``r29`` confirms it. With
``+signoff_mutant=2`` its order run passes (10,965 cycles, ``BENCH
PASS``).

The scratch count (``cplage2-scratch/b_old_fault``, order run, no fault)
found the same in every slice. For each port the first phase made 4 of the
12 bits between two slots decide at 1 and 3 of 12 at 0. The survivor's
state was reached in slice 6 by ports 1 and 2 only. Forcing each bit in one
port's copy of one slice, the twelve bits between two slots at 0 and at 1
and the four others at 1, gives 896 faults. On the first phase 552 of them
passed the order run (``cplage2-scratch/sweep_old``), exactly the faults
whose bit the count left undecided for that port and slice.

Test
----

The order run's phase follows its relaxed ordering cases. Each port first
reads its own line in every slice (set 240 plus the port, tag 1340), so
that later reads of those lines hit with result 0 and no fabric traffic,
and a set never has hits of two ports in flight. Every port then withholds
its credits and spends the ones it holds on no-snoop reads, and the phase
fails if any port still holds one. The root-port agent's knob
``credit_grant`` lets an exact number of credits through a hold.

Twenty-four rounds follow. In round r port r mod 4 is the held port, and
the other three ports follow in order. Slice s takes shape (floor(r / 4) +
s) mod 6, so in every slice every port is held in every shape once. In a
shape, four waves of hits 32 cycles apart fill slots 0 to 3 with the held
port's head and one entry of each other port. The other ports then get one
credit for each slice in turn, and after each grant the held port reads
again in every slice, so its entries refill the freed slots in the shape's
order and three wait behind the head. Then the held port gets exactly as
many credits as it has entries, and in every slice its completions must
arrive in the order of its requests.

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
     - 3
     - 1, 0, 2
   * - 5
     - 0
     - 2, 3, 1

With waiting slots a, b and c, oldest first, the take of the head picks a
and the next take picks b. ``older_q[a][b]`` and ``older_q[b][c]`` decide
at 0, and ``older_q[b][a]``, ``older_q[c][a]`` and ``older_q[c][b]`` decide
at 1. The six shapes split the twelve ordered slot pairs into their (a, b)
and (b, c) pairs, so every bit between two slots decides at both values,
and every slot is picked at some take. Six shapes for each port and slice
is the least that this round can do. A take decides at 0 only the bit from
the oldest waiting entry to the next, and a round has two takes with more
than one entry waiting, so the twelve bits need six rounds for each port,
and one round holds one port in each slice. The 32 rounds of every port
meeting the eight earlier shapes would add about 2,370 cycles (296 a round
in the simulator) for no bit that these 24 rounds miss.

The scratch count (``cplage2-scratch/b_new_fault``, order run, no fault)
confirms it. In every slice, for every port, all 12 bits between two slots
decide at 1 and at 0, and all four bits with i equal to j decide at 1. Port
3 reaches the survivor's state in slice 6 in rounds 15 (shape 3) and 19
(shape 4), and the survivor's first error below falls in round 15 (in the
simulator round 15 starts at cycle 6029, and a round takes 296 cycles).

Mutants
-------

The sign-off's own mutated netlist was built into a bench in the scratch
folder with the commands of ``r29``'s ``bench0`` (``build.log.cmd`` and
``compile.log.cmd``), changing only the paths to the scratch folder and the
new testbench (``cplage2-scratch/b_mut_new``). Its order run was run as the
mutant check runs it (``+verilator+seed+1 +verilator+rand+reset+1
+test=order +period_ns=1.052``):

.. list-table::
   :header-rows: 1

   * - bench
     - mutant
     - order run
     - first error
   * - ``r29``'s ``bench0`` (first phase)
     - 2
     - ``BENCH PASS``, 10,965 cycles
     - none
   * - ``cplage2-scratch/b_mut_new``
     - 2
     - ``BENCH FAIL`` at the 60,000-cycle watchdog, 41 errors
     - ``ERROR cycle 6302: rc3 completion for tag 0 that is not outstanding``
   * - ``cplage2-scratch/b_mut_new``
     - 150 (none)
     - ``BENCH PASS``, 15,710 cycles
     - none

A scratch copy of the FIFO with exactly this fault, ``older_q[0][1]`` read
as 1 in port 3's ``next_slot`` of slice 6, selected by plusargs, fails the
same way at the same cycle in Verilator (``cplage2-scratch/b_new_fault``)
and at cycle 6308 in the simulator. On the first phase it passes in both.
The same copy, built with the first phase's bench and with the new one,
forced each of the 896 single-bit faults of one port's copy in one slice in
turn (``cplage2-scratch/sweep_old`` and ``sweep_new``), all in Verilator on
the order run:

.. list-table::
   :header-rows: 1

   * - phase
     - faults
     - fail
     - pass
   * - first, eight rounds (``sweep_old``)
     - 896
     - 344
     - 552 (288 between two slots at 0, 256 at 1, 8 with i equal to j)
   * - 24 rounds (``sweep_new``)
     - 896
     - 896
     - 0

Of the 896 failing runs on the new phase, 704 fail first on a completion for
a tag that is not outstanding and 192 on a completion that does not arrive
within 200 cycles. The sign-off's mutant check itself was not run again, so
the list of a later sign-off run is still to be read.

Clean runs
----------

The clean RTL passes all twelve runs with the new bench, as the sign-off
runs them (``signoff run`` with ``--only bench``, at both levels:
``cplage2-scratch/bench_top`` and ``cplage2-scratch/bench_slice``). Only the
order run's cycles changed. The new order run also passes in the simulator
(15,715 cycles there, against 15,710 in Verilator), also with the
completion credit checks and with the update guard checks bound in. In the
simulator the phase takes 7,251 cycles, against 2,547 for the first phase.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, ``r29``
     - cycles, new
     - ``r29`` top (s)
     - ``bench_top`` (s)
     - ``r29`` slice (s)
     - ``bench_slice`` (s)
   * - ``workload``
     - 115,276
     - 115,276
     - 18.55
     - 16.62
     - 16.52
     - 18.86
   * - ``throughput``
     - 37,526
     - 37,526
     - 4.91
     - 5.14
     - 5.40
     - 5.85
   * - ``misspath``
     - 3,274
     - 3,274
     - 0.89
     - 0.64
     - 0.75
     - 1.01
   * - ``latency``
     - 1,569
     - 1,569
     - 0.18
     - 0.14
     - 0.22
     - 0.20
   * - ``collide``
     - 27,191
     - 27,191
     - 2.43
     - 2.71
     - 2.68
     - 3.58
   * - ``table``
     - 2,862
     - 2,862
     - 0.25
     - 0.28
     - 0.31
     - 0.32
   * - ``order``
     - 10,965
     - 15,710
     - 1.00
     - 1.66
     - 1.25
     - 2.09
   * - ``parity``
     - 43,104
     - 43,104
     - 4.05
     - 4.15
     - 4.13
     - 5.74
   * - ``core_reset``
     - 100,770
     - 100,770
     - 9.68
     - 10.31
     - 10.30
     - 12.13
   * - ``reg_reset``
     - 3,293
     - 3,293
     - 0.42
     - 0.33
     - 0.36
     - 0.62
   * - ``random``
     - 6,722
     - 6,722
     - 0.77
     - 0.73
     - 0.70
     - 1.08
   * - ``stress``
     - 7,312
     - 7,312
     - 0.74
     - 0.76
     - 0.77
     - 1.02
   * - all twelve
     - n/a
     - n/a
     - 43.86
     - 43.48
     - 43.38
     - 52.51

The unchanged runs differ by the machine's noise. The machine was shared
with other work, and ``bench_slice``'s unchanged runs took 20% longer than
``r29``'s. Ten alternating runs of the order run alone, with ``r29``'s
bench and ``bench_top``'s, took 0.975 to 1.118 s (median 1.027 s) on the
first phase and 1.459 to 2.033 s (median 1.490 s) on the new one.
The new phase costs about 0.46 s, for about 44.3 s in all at ``r29``'s
speed, against the 40 s that the sign-off asks for.

Limits
------

- The bench cannot see the slots. The placement rests on the 32-cycle gap
  between waves of hits. On the first phase, with 16 cycles every slice
  still reached every bit, while with 12 slices 6 and 7 lost some and the
  run still passed, so a slower hit path would thin the phase without
  failing it. The gap was not tried again on 24 rounds.
- The count and the sweeps cover single bits of ``older_q`` in one port's
  copy of ``next_slot``. Other faults of the FIFO's age logic, such as the
  matrix update at a write, are outside them.
- The phase draws addresses from the bench's generator, so the order run's
  random phase after it sends other traffic than in ``r29``.
- The bench's runs take about 44 s in all, over the 40 s that the sign-off
  asks for, which makes its gate-level and mutant checks slower.
