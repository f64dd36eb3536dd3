Design review
=============

Before design work began, the plan was checked against the requirements by
working concrete cases through it. Each finding (DR-1 to DR-12) came with a
failing case, and the plan was changed to remove it. A second review of the
message protocol and the slice pipeline added six cases (SR-1 to SR-6),
which are settled in the specification. The covering runs belong to the
message model, the pipeline model and the top-level testbench. None of them
has run yet, so every run below is planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - label
     - failing case
     - severity
     - fix
     - covering run
   * - DR-1
     - A snoop-done closes the entry of line X in the decision stage while a
       fabric snoop to X, one slot behind, has already matched the open
       entry. The snoop is answered "not present" although the I/O cache
       now holds X, and a request in the same place waits for an entry that
       no longer exists. Two lookups to different sets of one LRU word both
       read the word before either writes it, and one touch is lost.
     - high
     - The decision stage corrects the pending-table match with the changes
       made in the cycle before it, and an LRU write merges its own 7 bits
       into the newest copy of the word. SR-3 and SR-4 widen both fixes.
     - Pipeline model (planned). Directed collision run (planned) with a
       snoop-done followed in the next slot by a fabric snoop and by a
       request to the same line, and back-to-back lookups to two sets of one
       LRU word.
   * - DR-2
     - A victim's back-invalidate waits in the slice. A fabric snoop to the
       victim line misses and is answered "not present", and a DMA read of
       it snoops only the cores and returns stale data.
     - high
     - Each victim opens a victim entry that closes on the I/O cache's done.
       A fabric snoop that matches it is forwarded behind the
       back-invalidate, a request that matches it waits, and the table depth
       counts victim entries.
     - Message model (planned). Victim hold run (planned), which snoops and
       reads a victim line while ``ioc_binv_ready`` is held low.
   * - DR-3
     - A snooped write of stream 5 on one port waits behind a lost
       arbitration. A later no-snoop write of stream 5 on another port finds
       no outstanding write and reaches the memory channel first.
     - high
     - Every FIFO entry records the acceptance order against the other
       FIFOs. A no-snoop write without relaxed ordering waits while an older
       snooped write of its stream is in a FIFO or outstanding, and younger
       requests of the stream on other ports are held meanwhile.
     - Ordering run (planned) with two ports on one stream and a slice held
       busy, relaxed ordering 0 and 1.
   * - DR-4
     - The filter's own snoops use every snoop channel credit. A fabric
       snoop from the home then needs an answer that has no credit, and no
       credit ever returns.
     - high
     - Answers have their own credit class and go ahead of filter snoops.
       Unsent filter snoops wait in their pending entries, so the pipeline
       never waits for a snoop credit, and the fabric sinks answers without
       waiting on any request.
     - Message model (planned). Credit starvation run (planned), which
       withholds snoop credits while fabric snoops arrive.
   * - DR-5
     - The throughput figure counted lookup slots only. Snoop-done updates,
       fabric snoops and retried requests need slots as well, so four ports
       with 10% misses ask for 4.4 slots a cycle against 4.0, and misses are
       also bounded by the snoop channel.
     - high
     - Updates without a lookup use write slots only. Each channel's bound is
       stated, a lookup is counted when a read slot serves a request or a
       fabric snoop, and the throughput workload keeps misses within the
       snoop channel's bound.
     - Workload run measuring ``lookups_per_cycle`` (planned). Miss-path run
       against its bound of one a cycle (planned).
   * - DR-6
     - With every entry of one slice open, the next miss stops the slice.
       The snoop-done that would free an entry sits behind it in the common
       path and, at the head of the fabric FIFO, stops the snoop-dones of the
       other seven slices too.
     - high
     - Snoop-dones take their own queue and path and are always accepted. A
       request that cannot allocate waits in the slice's request queue,
       which pushes back on the root-port path only.
     - Message model (planned). Full-table run (planned), which fills one
       slice's table and every way of one set.
   * - DR-7
     - The macros keep their contents through ``core_rst_n``. After a core
       reset a way still reads pending with no entry behind it, so a
       reissued request waits forever, and after power-up the words are
       unknown. The kit's macro model also ORs written data into the array.
     - high
     - Each slice writes every presence and LRU word after a core reset
       before any port accepts a transfer, and the project simulates both
       macros with its own models.
     - Core reset run (planned), which resets in mid-traffic and then looks
       up lines that were pending and valid. Four-state reset simulation
       (planned).
   * - DR-8
     - A flipped tag bit turns line A into A' with bad parity. The LRU picks
       that way as victim and the back-invalidate goes to A', so the I/O
       cache keeps A untracked. A write of the other way of the word could
       also recompute the parity and hide the error.
     - high
     - Hardware never allocates, invalidates or rewrites a way of bad
       parity, and every presence write puts the other way back exactly as
       it was read.
     - Parity injection runs (planned) through the macro model, one for each
       of the three cases.
   * - DR-9
     - After a finished write both bridge toggles are 1. A short
       ``core_rst_n`` clears the core half, which leaves reset before the
       ``reg_clk`` half clears its toggle, so the last write is performed
       again. ``reg_rst_n`` alone does the same.
     - medium
     - A reset of either domain holds both halves in reset until each has
       seen the other enter and leave reset, through a request and
       acknowledge pair of synchronizers.
     - Register reset run (planned), which pulses each reset for less than a
       ``reg_clk`` period at random phase during transfers and makes an
       access in the first cycle after each reset ends.
   * - DR-10
     - A 36 um band offers about 1,530 horizontal tracks after the global
       router's reduction, and the data buses crossing its middle need
       1,344.
     - high
     - Snoops, answers and back-invalidates are arbitrated 4 to 1 in each
       half of the band before the port, which removes about 480 wires from
       the middle. The band is sized by tracks to about 53 um, about 2,250
       tracks against about 1,030 needed.
     - Top-level global route with its congestion map (planned). Floorplan
       check of the band height (planned).
   * - DR-11
     - At 112 by 100 um and 52% a slice has 2,927 um2 for cells after its
       macros, so 20,000 gates beside 4,000 scan flops would average below
       the smallest two-input gate.
     - medium
     - The slice is planned at 121 by 100 um and the die at 522 by 261 um,
       both redone from the first synthesis.
     - First synthesis cell area and placed slice utilization (planned).
   * - DR-12
     - A request that reaches its slice in a write slot waits one cycle
       more, so the worst uncontended latency is 10 cycles, not 9, and the
       margin to the limit of 11 is one cycle.
     - medium
     - The specification states 10 and how it is counted, and no stage may
       be added to the path.
     - Latency run measuring ``latency_cycles`` (planned), with requests
       reaching their slice in both phases.
   * - SR-1
     - A fabric snoop hits and is forwarded, but the way stays valid while
       the I/O cache drops the line. A request in that window completes as
       held by the I/O cache. If misses have taken every entry, a fabric
       snoop that hits has no entry and waits for a snoop-done that the
       fabric holds back until its snoop is answered.
     - high
     - The way is invalidated at the lookup and a forward entry opens.
       Requests that match it wait and fabric snoops that match it are
       forwarded behind it. A miss opens its entries only while two entries
       stay free afterwards, and a forward without a free entry waits in
       the snoop queue for an I/O cache done.
     - Message model (planned). Forwarding run (planned), with a fabric
       snoop hit followed by a request and a second fabric snoop to the same
       line, while misses fill the table.
   * - SR-2
     - A snoop-done closes its entry only when the presence write is made. A
       fabric snoop that arrives in between matches a miss entry, is
       answered "not present" and misses the line that the I/O cache now
       holds.
     - high
     - The snoop-done marks the entry done in the next cycle, and the entry
       stays until the presence write. A fabric snoop or request that
       matches a done entry waits until it closes and is looked up again,
       so it finds the valid way.
     - Pipeline model (planned). Directed collision run (planned), with a
       fabric snoop and a request to the line in each slot after its
       snoop-done.
   * - SR-3
     - The match correction covers only the previous lookup's decision. A
       done mark, an I/O cache done or a close by a presence write in the
       compare cycle is missed, so a lookup waits for an entry that has
       closed, or is answered for an entry that has just been marked done.
     - high
     - The decision stage corrects the match with every change to the table
       written in the compare cycle, by any source. The table is held in
       flip-flops, so nothing older can be missed.
     - Pipeline model (planned). Directed collision run (planned), with each
       kind of table change made in the compare cycle of a matching lookup.
   * - SR-4
     - The bypass holds only the previous write. With writes two cycles
       after the decision, the lookup two slots earlier and a snoop-done
       update are not yet in the macro, so a read-modify-write puts back an
       old way and loses a pending to valid change or an allocation.
     - high
     - The bypass holds every write decided but not yet read back, from two
       earlier lookups and from snoop-done updates, newest first, as whole
       presence words and as merged LRU words.
     - Pipeline model (planned). Same-word run (planned), with back-to-back
       lookups and snoop-done updates to the two ways of one word and to
       four sets of one LRU word.
   * - SR-5
     - After ``core_rst_n`` a neighbour still holds a message or credits
       from before the reset. A snoop-done arrives for an entry that no
       longer exists, or a credit counter restored to its full value
       overruns a receiver that still holds old messages.
     - medium
     - The root complexes, fabric stop and I/O cache are reset with the
       core. Every credit counter resets to 0, the receivers grant their
       credits as pulses after the reset, and pulses during initialization
       are counted.
     - Core reset run (planned), which resets in mid-traffic, grants credits
       during initialization and makes an access in the first cycle after
       initialization ends.
   * - SR-6
     - With allocation disabled, every way disabled, or no enabled way of
       good parity in the set, a miss finds no way and waits forever. A
       WAY_DISABLE write of all ones leaves no way at all.
     - high
     - Such a miss opens a miss entry without a way, snoops the cores and
       completes with result 2 without writing the array. A WAY_DISABLE
       write with all eight bits set is ignored.
     - No-allocation run (planned), with CTRL bit 0 cleared, an all-ones
       WAY_DISABLE write, and a set whose ways all carry injected parity
       errors.
