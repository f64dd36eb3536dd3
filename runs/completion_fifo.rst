Workload throughput and the completion FIFO
===========================================

The testbench's workload run must reach four lookups a cycle, one lookup
every two cycles in each of the eight slices. With a four-entry
completion FIFO in each slice, the run reached 3.836.

Cause
-----

A request is issued only while there is room for its completion, counted
against the FIFO together with the two lookups in flight and a waiting
presence update. With four entries and the top returning two credits per
round trip, the FIFO held one or two completions most of the time, so the
slices that received the workload's misses left about 4% of their read
slots idle (room kept for the update, or no room at all). Their root
ports alternate with a second slice, so that slice starved as well. The
idle slots were found by tracing the read slots of each slice in the
workload run.

Fix
---

The completion FIFO was made six entries deep (commit ``81baa7e``).
Runs ``slice_r3`` base (four entries) and ``slice_r3`` ``f2`` (six
entries) of the workload run, seed 7::

   b_test=workload_seed=7   BENCH PASS  errors=0 FIGURE lookups_per_cycle 3.836
                            FIGURE lookups_per_cycle_all_slices 3.546 FIGURE cycles 11633
   f2_test=workload_seed=7  BENCH PASS  errors=0 FIGURE lookups_per_cycle 4.000
                            FIGURE lookups_per_cycle_all_slices 3.653 FIGURE cycles 11629

.. list-table::
   :header-rows: 1

   * - figure
     - four entries
     - six entries
   * - lookups a cycle, workload run
     - 3.836
     - 4.000
   * - lookups a cycle, run over all slices
     - 3.546
     - 3.653
   * - slice cells (synthesis, SS)
     - 23,688 (``slice_r3/synth_cpl4``)
     - 23,803 (``slice_r3/synth``)
   * - slice setup slack at synthesis (e)
     - +8.6 ps
     - +7.3 ps

The synthesis of the final run also carries commit ``39a3029`` (81 cells
fewer), so the FIFO's own cost is about 200 cells. In the same ``f2`` set
the collide run failed (a completion credit lost after a core reset),
which commits ``c3f2a91`` and ``f25e6fe`` fixed in the interface and the
bench. The run over all slices stays below four lookups a cycle, and its
cause was not traced. Later bench runs give 3.661
(``filter_slice/signoff_r1``) and 3.682 (``tb3``) for it.
