Design review
=============

Before design work began, the plan was checked against the requirements by
working concrete cases through it. Each finding (DR-1 to DR-12) came with a
failing case, and the plan was changed to remove it. A second review of the
message protocol and the slice pipeline, made by reading the plan, added
six cases (SR-1 to SR-6). The protocol models then found further rules,
listed here as MF-1 to MF-8. The four-entry completion FIFO beside each
slice, added for the workload over all slices, was reviewed by reading its
RTL against the slice's credit and reset behaviour (TP-1 to TP-5). The
950 MHz grade's changes were worked through from the failing paths of
release 1.1's layouts timed at 1.052 ns (SG-1 to SG-3). Four faults found
at the ports of release 2.0 by simulation are PR-1 to PR-4, PR-5 is a
fault of release 2.0.1 and PR-6 one of release 2.0.2, found the same way. Every row gives the fix as built, or why
none is made, and the runs that cover it. Testbench runs are named by
their ``+test`` plusarg, model cases by their label in the Protocol models
document, and layout and synthesis runs by their make target. All twelve testbench runs pass on the
present RTL. Both model runs end without error. They were not run again
for PR-1 to PR-6, since the models send a completion as one step at any
time in decision order and hold neither the register bridge nor the
ready outputs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 33 24

   * - label
     - failing case
     - severity
     - fix or reason for none
     - covering run
   * - DR-1
     - A snoop-done closes the entry of line X in the decision stage while a
       fabric snoop to X, one slot behind, has already matched the open
       entry. The snoop is answered "not present" although the I/O cache
       now holds X, and a request in the same place waits for an entry that
       no longer exists. Two lookups to different sets of one LRU word both
       read the word before either writes it, and one touch is lost.
     - high
     - Fixed. The table match is made against the live table and masked
       with the live state at the decision, and an LRU write merges its own
       7 bits into the newest copy of the word. SR-3 and SR-4 widened both
       fixes.
     - Pipeline model cases P1 and P3. ``collide`` run (snoop-done followed
       by a fabric snoop or a request at offsets 0 to 4, back-to-back
       lookups to two sets of one LRU word).
   * - DR-2
     - A victim's back-invalidate waits in the slice. A fabric snoop to the
       victim line misses and is answered "not present", and a DMA read of
       it snoops only the cores and returns stale data.
     - high
     - Fixed. Each victim opens a victim entry that closes on the I/O
       cache's done. A fabric snoop that matches it is forwarded behind the
       back-invalidate, and a request that matches it waits.
     - Message model case M4. ``collide`` run (victim snooped and read
       while ``ioc_binv_ready`` is held at 0).
   * - DR-3
     - A snooped write of stream 5 on one port waits behind a lost
       arbitration. A later no-snoop write of stream 5 on another port finds
       no outstanding write and reaches the memory channel first.
     - high
     - Fixed. Every FIFO entry records the older entries of the other
       FIFOs at acceptance. An ordered no-snoop write waits while an older
       snooped write of its stream is in a FIFO or outstanding, and younger
       requests of the stream are held meanwhile.
     - ``order`` run (two ports on one stream with a slice held busy,
       relaxed ordering 0 and 1, requests accepted in one cycle).
   * - DR-4
     - The filter's own snoops use every snoop channel credit. A fabric
       snoop from the home then needs an answer that has no credit, and no
       credit ever returns.
     - high
     - Fixed. Answers have their own credit class and go ahead of filter
       snoops. Unsent filter snoops wait in their entries, so the pipeline
       never waits for a snoop credit.
     - Message model case M1. ``table`` run (snoop credits withheld while
       fabric snoops arrive). ``stress`` run (each credit channel withheld
       in turn).
   * - DR-5
     - The throughput figure counted lookup slots only. Snoop-done updates,
       fabric snoops and retried requests need slots as well, and misses
       are also bounded by the snoop channel.
     - high
     - Fixed. Updates use write slots only, each channel's bound is stated,
       and the workload keeps misses within the snoop channel's bound.
     - ``workload`` run (4.000 lookups a cycle, also when every port
       walks all slices). ``misspath`` run (1.000 filter snoops a cycle).
   * - DR-6
     - With every entry of one slice open, the next miss stops the slice.
       The snoop-done that would free an entry sits behind it in the common
       path and, at the head of the fabric FIFO, stops the snoop-dones of the
       other seven slices too.
     - high
     - Fixed. A snoop-done at the fabric FIFO head goes straight to its
       slice, which always accepts it, and a request that cannot allocate
       waits in its slice's request queue. A snoop-done behind a fabric
       snoop that waits for the top's snoop queue still waits with it, for
       a bounded time, because that queue drains without snoop-dones.
     - Message model. ``table`` run (one slice's table filled with its
       snoop-dones held, one set filled).
   * - DR-7
     - The macros keep their contents through ``core_rst_n``. After a core
       reset a way still reads pending with no entry behind it, so a
       repeated request waits forever, and after power-up the words are
       unknown. The kit's macro model also ORs written data into the array.
     - high
     - Fixed. Each slice writes every presence and LRU word after a core
       reset before any port accepts a transfer, and the project simulates
       both macros with its own models.
     - ``core_reset`` run (reset in mid-traffic, then lookups of lines that
       were pending and valid). ``xcheck`` (four-state start-up of the
       top).
   * - DR-8
     - A flipped tag bit turns line A into A' with bad parity. The LRU picks
       that way as victim and the back-invalidate goes to A', so the I/O
       cache keeps A untracked. A write of the other way of the word could
       also recompute the parity and hide the error.
     - high
     - Fixed. Hardware never allocates, invalidates or rewrites a way of
       bad parity, and every presence write puts the other way back as it
       was read.
     - ``parity`` run (victim choice, a bad way never invalidated, the
       other way written back, in every slice).
   * - DR-9
     - After a finished write both bridge toggles are 1. A short
       ``core_rst_n`` clears the core half, which leaves reset before the
       ``reg_clk`` half clears its toggle, so the last write is performed
       again. ``reg_rst_n`` alone does the same.
     - medium
     - Fixed. A reset of either domain holds both halves in reset until
       each has seen the other enter and leave reset.
     - ``reg_reset`` run. ``core_reset`` run (short pulses after and
       during a write).
   * - DR-10
     - A 36 um band offers about 1,530 horizontal tracks after the global
       router's reduction, and the data buses crossing its middle need
       1,344.
     - high
     - Fixed. Snoops, answers and back-invalidates are picked 4 to 1 in
       each half of the band before the port, and the band is 196 rows
       (52.92 um), about 1,850 tracks against about 1,030 needed.
     - ``top-place`` (no gcell of the band over capacity, worst cut at 86%
       of the raw tracks, with a provisional slice view). ``top-route``.
   * - DR-11
     - At 112 by 100 um and 52% a slice has 2,927 um2 for cells after its
       macros, so 20,000 gates beside 4,000 scan flops would average below
       the smallest two-input gate.
     - medium
     - Fixed. The slice is 132.4 by 107.2 um, set from the synthesis at 41
       entries and six rows taller for release 2.0.2's completion field,
       and the die 567.7 by 275.4 um.
     - ``synth-slice``. ``check-floorplan``.
   * - DR-12
     - A request that reaches its slice in a write slot waits one cycle
       more, so the worst uncontended latency is 10 cycles, not 9, and the
       margin to the limit of 11 is one cycle.
     - medium
     - Fixed. The specification states 10 and how it is counted. The top
       now picks in one cycle from registered heads, which keeps the path
       at 10 although the slice has registered macro pins.
     - ``latency`` run (largest ``latency_cycles`` 10, arrivals in both
       phases).
   * - SR-1
     - A fabric snoop hits a line that the I/O cache holds dirty. If the
       way stays valid until the I/O cache's done, a DMA read completes as
       held while a core is about to own the line. If the way is
       invalidated at once, a second fabric snoop is answered "not present"
       while the I/O cache still holds the data.
     - high
     - Fixed. The way is invalidated at the lookup and a forward entry
       opens, closed by the I/O cache's done. Requests that match it wait
       and fabric snoops that match it are forwarded behind it. A miss
       opens its entries only while two stay free, and a forward without a
       free entry waits in the snoop queue.
     - Message model. ``collide`` run (fabric snoop hit, then a request and
       a second fabric snoop to the line). ``table`` run.
   * - SR-2
     - A snoop-done must wait for a write slot in which its macro is free,
       and meanwhile a fabric snoop to the same line finds the way still
       pending, is answered "not present", and the core takes the line that
       the I/O cache is about to hold.
     - high
     - Fixed. The snoop-done marks its entry done the cycle after it
       arrives, the entry stays until the presence write, and a lookup that
       matches a done entry waits and is looked up again.
     - Message model case M2. Pipeline model case P1. ``collide`` run
       (snoop-done followed by a fabric snoop at offsets 1 to 4 and by a
       request at offsets 0 to 4).
   * - SR-3
     - The table match is corrected only for the previous decision. A
       victim entry opened after the match was taken, or a close by a
       snoop-done in between, is then missed, so a fabric snoop is answered for
       a victim still held, or a request waits for a close that has already
       happened.
     - high
     - Fixed. The table is in flip-flops and matched live in the compare
       stage, and the decision masks the match with the live state, which
       holds every change from every source. No entry opens between the
       match and the decision.
     - Pipeline model cases P1 and P6. ``collide`` run.
   * - SR-4
     - The bypass holds one write, but two earlier lookups are unwritten
       when a third reads. Two misses in one set allocate the same invalid
       way, a line is lost from the filter, and an LRU write undoes an
       older one.
     - high
     - Fixed. Writes land in the first write slot after the decision. The
       read data stage merges the write made in its slot and the compare
       stage takes the previous decision and the update in flight, newest
       first, for presence and LRU words.
     - Pipeline model cases P2, P3 and P5. ``collide`` run (three lookups
       to one set in a row, four sets of one LRU word, snoop-done and hits
       in flight in one set).
   * - SR-5
     - After a core reset in mid-traffic an old snoop-done completes a new
       miss that took the same entry, a line still held by the I/O cache
       is answered "not present", and credits granted during
       initialization are lost.
     - medium
     - Fixed. The root complexes, fabric stop and I/O cache are reset with
       the core, every credit counter resets to 0, and pulses during
       initialization are counted. The first pulse counted is the one
       sampled on the third edge after ``core_rst_n`` rises, as the
       interface document states.
     - ``core_reset`` run (reset in mid-traffic, credits during
       initialization, access in the first cycle after the reset).
   * - SR-6
     - With seven ways disabled and a parity error on the eighth, or with
       all eight disabled, a snooped miss has no way and nothing can free
       one, so it never completes and DMA stops.
     - high
     - Fixed. Such a miss opens a miss entry without a way, snoops the
       cores and completes with result 2 without writing the array. A
       WAY_DISABLE write with all eight bits set is ignored.
     - ``parity`` run (one enabled way with bad parity, all-ones
       WAY_DISABLE, allocation disabled). Message model.
   * - MF-1
     - A request for A allocates a way that later takes a parity error. A
       second request for A misses and opens a new miss entry, and a fabric
       snoop for A is answered "not present" while the I/O cache still
       holds A from the first request.
     - high
     - Fixed. A fabric snoop to a set with a bad way is forwarded ahead of a
       matching miss entry whose snoop-done has not arrived.
     - Message model case M5. ``parity`` run (fabric snoop to a set with a
       bad way beside a new miss entry). The scoreboard flags such an
       answer in every run.
   * - MF-2
     - In the case of MF-1, the snoop-done arrives before the I/O cache
       takes the forward's back-invalidate, which then removes the new
       copy, and a later request completes as held. The first fix, which
       held the miss entry's presence write and completion until the
       forward's done, failed in two further cases. With a home that holds
       its snoop-dones the fill came last, so the I/O cache kept a line
       that the fabric had been told it did not hold (M9). With an I/O
       cache that drops a fill still to come, the filter made the way valid
       for a dropped fill and a later request completed with result 0
       (M10).
     - high
     - Fixed. A forward that opens beside a miss entry of its line taints
       it. The tainted entry's snoop-done update writes its way invalid and
       completes with result 2 without waiting for the forward's done, and
       a taint decided while the update is in flight still applies.
     - Message model cases M6, M9 and M10, and its seeded copy in which a
       tainted entry makes its way valid, which fails. ``parity`` run (the
       snoop-done sent while the back-invalidate is held at the port and
       while its done is held, and a tainted update against a lookup of
       its set one to eight cycles later). No directed case has an I/O
       cache that drops fills still to come (M10).
   * - MF-3
     - A request decides to wait for any close in the cycle in which the
       only open entries close, and sleeps with an empty table.
     - high
     - Fixed. A close at the decision edge or the edge before wakes a
       lookup that decides to wait for any entry.
     - Pipeline model case P6. ``collide`` run (requests woken by the close
       of a forward entry and misses woken from a full table, each around
       their decision).
   * - MF-4
     - A snoop-done update writes its held word while a lookup of the same
       set writes the same word, and one of them carries a stale copy.
     - high
     - Fixed. An update never reads a macro that a lookup writes in that
       slot, is cancelled and retried when a later decision writes its
       macro, and is taken from the bypass by the next lookup.
     - Pipeline model cases P4 and P5. ``collide`` run (snoop-done and
       hits in flight in one set).
   * - MF-5
     - A table of three entries with a reserve of two can never open a miss
       with a victim, and the request waits forever.
     - medium
     - Fixed. Elaboration of the slice fails unless ``PT_DEPTH`` is at
       least two plus the reserve.
     - Message model case M7. The elaboration check, in every synthesis and
       simulation of the slice.
   * - MF-6
     - Without a reserve, misses fill the table and a fabric snoop that
       needs a forward entry waits for a snoop-done that the fabric holds
       until that snoop is answered.
     - high
     - None needed. Two entries are kept free by every miss, and the model
       shows one is enough.
     - Message model case M8. ``table`` run (table filled with its
       snoop-dones held, every fabric snoop forwarded or answered).
   * - MF-7
     - A done miss entry waits for write slots in which lookups do not
       write its macro, and a run of lookups that all write that macro
       delays it. The models check only that every run can end.
     - low
     - Fixed in release 1.1. The update guard (``slice_update_guard``,
       commits ``c20171a`` and ``a028db3``) stops new miss, victim and
       forward entries once a snapshot of done miss entries has waited 32
       write slots, until every entry of the snapshot has closed. A done
       miss entry's update starts within 210 write slots of its snoop-done,
       counting write slots under hold only with completion room
       (specification, section Update guard), and a root port sees its
       completion within 531 cycles with credits (interface specification).
       The longest wait in ``misspath`` fell from 2,503 to 216 cycles;
       ``workload`` stays at 4.000 lookups a cycle, latency at 10 cycles and
       ``throughput`` at 3.469/3.452. A root port that withholds its
       completion credits still delays its slices' updates without limit.
     - Every testbench run asserts the 531-cycle bound; ``misspath``
       drives the case and fails on release 1.0's RTL (``ERROR cycle 2930``,
       2,472 cycles; worst 2,503) and on five guard faults
       (``tests/cases/update_guard``, record ``mf7_bound.rst``). Pipeline
       model with the guard at a limit of 2: wait at most 5 write slots; its
       copies with a bound of 4 and with hold dropped fail. No run drives a
       slice to the 210-slot case.
   * - MF-8
     - A fabric snoop for A is forwarded by a bad way while two requests for
       A are outstanding. The I/O cache takes the back-invalidate and drops
       the fills of both requests, the forward closes, the first request
       then misses without taint and its snoop-done makes the way valid,
       and the second request completes with result 0 although the I/O
       cache does not hold A.
     - high
     - Fixed. A back-invalidate leaves a slice only after the completions
       that the slice decided before it, and the I/O cache applies a
       back-invalidate to the fills whose completions it has seen before
       it and keeps every later one. No request for a line completes with
       result 0 or 1 while a back-invalidate of the line is open, so this
       order is the decision order.
     - Message model cases M11 and M12 (the copy whose back-invalidate does
       not wait fails). ``parity`` run (forward by a bad way ahead of two
       requests for its line, the second completing with result 0).
       ``collide`` run (forward and victim behind completions held by
       withheld credits). The bench's I/O cache checks every result 0 and
       every line it keeps, in every run.
   * - TP-1
     - The completion FIFO beside a slice holds four entries while the
       slice's other FIFOs hold two. If the slice sent more completions
       than the FIFO holds, one completion would never reach its root port.
     - high
     - Fixed. The slice's completion credit counter resets to the FIFO's
       depth (``TOP_CPL_FIFO_DEPTH``, four), and the FIFO returns a credit
       only for a taken head. A first version kept the counter at two and
       granted the other two credits as pulses after ``init_done``; it was
       replaced under TP-6.
     - ``stress`` run (each port's completion credits withheld in turn, so
       the FIFOs fill), ``random`` and ``workload`` runs, whose scoreboard
       expects each completion exactly once. ``throughput`` run, which fails
       when a slice starts with three credits or loses one at a full FIFO.
   * - TP-2
     - A core reset while a completion credit is on the wire between the
       top and the slice.
     - low
     - No change needed. Both ends are reset by the same synchronized
       reset, the slice registering it once more, so a credit sent before
       the top's reset reaches the slice's counter while that counter is
       still held. No credit is granted after a reset other than for a
       taken head.
     - ``core_reset`` run (reset in mid-traffic, traffic after each
       pulse). ``throughput`` run (lookups a cycle after three core resets
       in mid-traffic), which fails when the counter reloads three at a
       core reset.
   * - TP-3
     - A completion now waits longer beside its slice. An ordered no-snoop
       write could pass a snooped write of its stream that has completed in
       the slice but not yet at its root port.
     - high
     - No change needed. The ordering tracker counts a snooped write until
       its completion is sent on its port, so the longer wait only delays
       the no-snoop write.
     - ``order`` run, ``random`` run.
   * - TP-4
     - The spares' keys and data are not reset. An unwritten spare could
       make a head's request bits unknown after a reset.
     - low
     - No change needed. A spare is read only while its valid bit, which is
       reset, is set, and the head takes the slice pins otherwise.
     - ``core_reset`` run. Four-state check (``make xcheck``), 13 control
       outputs known for 600 cycles after reset.
   * - TP-5
     - Logic added on the completion grant could cost the top's timing,
       which closes with about 60 ps to spare.
     - medium
     - The head, its request bits and the credit output stay flops. The
       take reaches the credit flop through one more gate (AO21), and the
       spares' data through one more selection before the head register.
     - ``make synth-top``. The worst path is unchanged (root FIFO entry to
       the request arbiters' credit counters), and the worst path through
       the new FIFOs has 215 ps of slack with ideal clocks. The top was not
       laid out again.
   * - TP-6
     - The back-invalidate wait of MF-8 counts the slice's completions not
       yet credited back by the top. With the first version of TP-1, the
       two granted pulses were counted as returned completions, the count
       wrapped below zero at initialization, and back-invalidates waited
       for credits that never came.
     - high
     - Fixed. The slice's completion credit counter starts at the FIFO's
       depth, so every credit returned by the top is for a taken
       completion and the count stays exact. The pulse logic was removed.
     - Eight of the eleven bench runs hung without the fix (``collide``,
       ``table``, ``order``, ``parity``, ``core_reset``, ``reg_reset``,
       ``random``, ``stress``: traffic did not drain). All eleven pass
       with it.
   * - SG-1
     - At 1.052 ns the root port FIFO's entry clock gates, enabled from
       ``rcN_req_valid`` with a 530 ps port budget, are clocked about
       245 ps before their registers and need 68 ps of setup:
       ``rc3_req_valid`` to an entry's gate enable missed by 126.8 ps at
       the clock tree stage.
     - high
     - Fixed. The entries load by an enable on the free-running clock
       (``top_root_port``), so the inputs end at plain flops. The function
       at the ports is unchanged, and 16 clock gates leave the top.
     - All twelve bench runs at the top; the sign-off's equivalence,
       gate-level and mutant checks of release 2.0's top.
   * - SG-2
     - With each root port's pins over its own slice column, the placer
       still draws every root port FIFO to the middle of the band, because
       each feeds all eight slices and the memory channel; port 3's inputs
       then run about 250 um and miss the port budget by 101 ps.
     - high
     - Fixed. The root port pins lie on the south edge under the middle of
       the band, a quarter of that span each (``pins.tcl``); a request
       input crosses only the slice below. A fence per root port over its
       column was tried and could not be placed (the four fences cover the
       band and leave the rest of the top's cells 396% of the remaining
       area).
     - Layout runs ``top_a2`` and ``top_a3`` (runs, Speed grade 950 MHz);
       the top's sign-off.
   * - SG-3
     - The scan chains of slices 6 and 7 cross the die to the west edge,
       and at 1.052 ns their 40% share of the period (421 ps outside) is
       short by up to 43 ps in functional mode.
     - medium
     - Fixed. The scan pins of slices 4 to 7 lie on the east edge within
       the band's height, beside the I/O cache pins.
     - Layout run ``top_a4``; the top's sign-off and scan shift through
       every chain.
   * - PR-1
     - A WAY_DISABLE write with ``reg_req`` held is performed by the core
       half, and ``core_rst_n`` falls before ``reg_ack``. The register half
       hears of the reset only from ``core_up`` through a synchronizer, so
       the done toggle already crossing raises ``reg_ack`` 2 to 18 core
       edges after the pin rises, and the reset has restored the register:
       the write is acknowledged and lost.
     - high
     - Fixed. The ``reg_clk`` half's bridge synchronizers (done toggle,
       ``core_up``, echo) are cleared from either reset pin through one
       cell, so ``run`` drops at the fall. The core half samples
       ``reg_rst_n`` through a synchronizer of its own and stops within
       three core cycles of a register reset, for the same cause in the
       other direction.
     - ``reset_access`` inside the ``core_reset`` run (92 cuts each of
       writes and STATUS reads); the sign-off's crossing check.
   * - PR-2
     - ``rcN_req_ready`` and ``fab_in_ready`` are cleared by the
       synchronized reset as a synchronous reset, so they are still 1 at
       the third edge after ``core_rst_n`` falls, where the FIFOs are
       cleared: a request or inbound message taken there is lost.
     - medium
     - Fixed. Each ready output is its register ANDed with the core reset
       synchronizer's second stage, taken before the test bypass, so it is
       0 from the third edge.
     - ``reset_ready`` inside the ``core_reset`` run (40 resets, every port
       offering from the fall on); the bench's reset monitor.
   * - PR-3
     - A fabric snoop that misses in a set with an allocatable way computes
       the request's allocation, which pulses ``err_inject_used`` and clears
       ERR_INJECT bit S, so the next allocation stores good parity and
       nothing is counted.
     - medium
     - Fixed. ``inject_used``, ``new_good`` and the miss entry's way flag
       take the allocation only for a request (``slice_decide``).
     - ``err_inject`` inside the ``parity`` run, in every slice.
   * - PR-4
     - With every root port walking all eight slices from slice 0 and every
       32nd request a miss, all misses fall into slice 7. The completion
       FIFO beside a slice sent at most one completion every two cycles,
       the slice's lookup rate, so each grant lost at a busy root port
       stopped slice 7 for completion room, and the root FIFO heads waiting
       for it starved the other slices: 3.49 lookups a cycle.
     - high
     - Fixed. The completion FIFO replaces a taken head at the same edge,
       so a slice can send a completion every cycle (``top_cpl_fifo``).
       Release 2.0.1 still lost read slots through the FIFO's single head
       (PR-5).
     - ``workload``, four all-slices windows with walks from one slice and
       from slices 0, 2, 4 and 6, misses fixed and at random; ``throughput``.
   * - PR-5
     - The completion FIFO beside a slice offered only its head, so a head
       that lost at a busy root port held the completions behind it for the
       other ports. The slice that took the misses then stopped for
       completion room and the root FIFO heads waiting for it left the other
       slices without requests: 3.86 lookups a cycle where aligned walks
       locked into that pattern, 5 to 50 idle read slots in random-miss
       windows, and 3.56 with no fabric snoops.
     - high
     - Fixed. Each root port takes its own oldest entry from the FIFO, in any
       order against the other ports, and the slice gets a credit a cycle
       for the entries taken (``top_cpl_fifo``). A completion with result 0
       waits for every older completion with result 1 of its set, and the
       back-invalidate FIFO holds its request while a completion stored
       when the back-invalidate arrived remains, so the I/O cache sees a
       line's fills and back-invalidates in decision order. The slice adds
       the line's set to its completion.
     - ``workload``: eight all-slices windows, four on random streams, and a
       window without fabric snoops, each failing 8 lookups below 4;
       ``throughput``; the completion FIFO's head, credit and hold checks in
       ``make credit-check`` with cases ``held_before_fill`` and
       ``fence_dropped``.
   * - PR-6
     - Each root port took one completion a round from each slice. In walks
       without fabric snoops every slice offers a head to every port, so a
       miss's late completion that waited beside a later one of its port
       stayed queued for good. The FIFO beside the slice that took that
       port's misses lost its room, the slice stopped for completion room,
       and the other slices ran dry behind the root FIFO heads: 3.9817 to
       4.0000 lookups a cycle, 81 of 204 random windows below 3.9990.
     - high
     - Fixed. The completion FIFO beside each slice flags a second entry for
       each root port (``more``), and the port's arbiter keeps such a slice
       first for one more grant, never for a third (``top_rr`` with
       ``STAY``). The 531-cycle bound's last term stands (specification,
       Output arbiters).
     - ``workload``: eight random windows without fabric snoops over one
       line in each of 48 sets, misses in any set, each failing 8 lookups
       below 4; ``order``: the pair round, three completions of each root
       port beside every slice taken two and then one from each slice.
