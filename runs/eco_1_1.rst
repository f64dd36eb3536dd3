Release 1.1: the update guard as an ECO on the routed 1.0 slice
================================================================

Cause
-----

Review row MF-7: under sustained allocation into one presence macro, a done
miss entry waited for write slots in which no lookup wrote its macro, and
the lowest numbered done entries were picked first, so the oldest stayed
behind a steady backlog. The ``misspath`` run of release 1.0 measured 2,503
cycles (with completion credits) from a snoop-done to its completion, and
the design bounded nothing.

Change
------

``rtl/slice_update_guard.sv`` (commits ``c20171a`` and ``a028db3``): a
snapshot of the done miss entries, taken whenever it holds none, loses each
entry that closes; while it is not empty the guard counts write slots, and
once the count reaches 32 (``UPDATE_AGE_LIMIT``) it sets ``hold`` until the
snapshot is empty. ``hold`` masks the three free-entry flags that the
decision stage reads (``r_free_forward``, ``r_free_miss``,
``r_free_victim``), so under hold no lookup opens a miss, victim or forward
entry and none writes a presence macro; such a lookup waits for the next
close and looks up again. The bound that follows, 210 write slots from a
snoop-done to the start of its update, and its derivation are in the
specification (section Update guard).

ECO
---

``make eco-slice`` (``flow/filter_slice/eco/eco.tcl``) lays the change into
the routed 1.0 slice. The base is release 1.0 laid out again from the files
of commit ``2d8e9a4`` (``make release-1.0``: ``git archive`` into
``build/release_1_0/src`` and that commit's ``make layout``); its final DEFs
are checked against run ``final``'s (``flow/release_1_0.sha256``: slice
``6c9de944``, top ``01af5e12``) before anything else is built. The stage
starts from the base's routed slice (``5_route.odb``, the stage before the
final report, whose 6_final DEF is the checked one).

1. The patch. The guard and the three masks are synthesized alone
   (``flow/filter_slice/eco/slice_eco_patch.sv``, 189 cells, 48 of them
   flops), with the QN pins of the 1.0 registers that they read as inputs:
   ``rst_n``, ``init_count[8]``, ``phase``, the 41 ``u_pending.done[e]`` and
   the three free-entry flags.
2. Netlist. Every object is found by query: the registers by name, the loads
   to be masked as the loads of each flag's QN net, followed through
   inverters and buffers of its own next-state cone, that lie outside that
   cone (the flag's hold path and the scan input of the next flop keep the
   flag). Seven pins move to the patch's outputs; no 1.0 instance is
   removed.
3. Placement. Each new cell starts at the mean place of the 1.0 cells it
   shares a net with and is legalized with every 1.0 instance locked; only
   the fill and decap cells within 2 um of a new cell are taken out.
4. Clock and scan. Each new flop joins the leaf clock net of the nearest
   1.0 flop that ``core_clk`` reaches through buffers alone, and the scan
   enable net of the nearest scan flop; the 48 flops join the four chains,
   twelve each, each group spliced into its nearest chain ahead of the
   chain flop nearest to it, so the chains stay balanced (1,423 to 1,424).
5. Repair. The patch was synthesized without wires: slew, load (20% kept
   free), setup and hold are repaired on placement wires with the layout's
   constraints and excluded cells, every 1.0 instance marked untouchable and
   locked.
6. Routing. The fill goes back, the touched nets (pins added or moved) lose
   their wires, the global router routes them incrementally and the
   detailed router finishes them. The stage fails if any 1.0 instance has
   moved.

The flow's final stage (fill, final report, GDS merge) then runs on the
result as in 1.0.

Rounds of the stage before it closed, all on the same patch:

- First round: setup -171 ps in the flow's final report. The new flops had
  taken the clock of the nearest flop, which sat behind a clock gate (a
  functional fault as well), and a 44-load net of the patch had no buffer
  (755 ps of slew). The clock is now taken from an ungated leaf, and slew,
  load and timing of the new logic are repaired after placement.
- Second round: the sign-off's frozen placement found nine 1.0 cells moved
  by one site: the hold repair had seated its delay cells by moving them.
  1.0 instances are now locked through repair too.
- Third round: the sign-off's electrical check found one delay cell of the
  hold repair (HB1xp67, a cell that the flow excludes) with 0.322 ns of slew
  against 0.32 ns. The ECO session now excludes the flow's cells and repairs
  with 20% margin. The slice's sign-off then passed (30 checks).
- Fourth round: the equivalence check below found no relation between the
  registers while the new flops kept the names of the patch's own synthesis
  (``u_guard.snap[0]$_SDFF_PP0_``); they now take the names that the
  synthesis of the whole new RTL gives (``u_guard.snap[0]$_DFF_P_``, from its
  register record).
- Fifth round: the floorplan check found the scan enable tree's widest net
  at 45 loads against 32; each new flop now takes the nearest enable net with
  room.

None of these needed a new placement or a full reroute of the slice; the
ECO closed on its first patch.

Equivalence
-----------

``make equiv-eco`` compares the ECO'd slice's final netlist with the new
RTL in the equivalence checker (functional mode, ``scan_en`` held at 0, the
scan outputs left out, the new synthesis's stages as hints)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

``make equiv-eco-base`` compares release 1.0's final slice netlist with the
same RTL and passes only if that is not proved equal::

   Found difference for PO: req_credit (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   equiv-eco-base: release 1.0's slice is not proved equal to the new RTL (exit 1), as it should not be

Before the flops were renamed (fourth round above) the first check ended
INCONCLUSIVE (exit 2) three times: with the new synthesis's hints, with both
syntheses' hints, and with a named reset. The sign-off's own ``equiv``
(final netlist against ``files.synth``) and ``rtl`` checks passed on every
round. The proof above was made on the layout of the fourth round; the
fifth changed only scan enable nets, which the check holds at 0, and the
hand-off's equivalence check of the clean run proves the final netlist
again.

A metal-only version
--------------------

No spare cells were added in this release. A metal-only change of the same
logic would have needed spare cells in the 1.0 layout, placed where this
ECO put its cells (x 34 to 81 um, y 49 to 78 um of the 132 x 106 um slice,
over the pending table's done flags and the decision stage):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - for
   * - scan flops (SDFHx1, SDFHx2)
     - 48
     - the snapshot (41), the age count (6) and ``hold``
   * - AO21x1, NOR2x1
     - 41, 45
     - the snapshot's next state, one pair an entry
   * - AND2 to AND5, NAND2, OR2, AO221, AO332, OA211
     - 42
     - the count, its compare and the masks of the three flags
   * - inverters
     - 11
     - polarity
   * - buffers (BUFx2 to BUFx6f)
     - 27
     - the snapshot-empty and hold broadcasts and hold repair

Of these, 189 are the patch and 27 came from repair on the placed wires. A
metal-only change would need at least the 48 flops and about 140 gates as
spares spread over that area (the snapshot's flops sit beside the 41 done
flags), tied off and kept from optimization, and would need the repair's
buffers to be among them too; spare gates of the kinds above in that number
are about 1% of the slice's cells. Release 1.0 has none, so this ECO placed
new cells.

Results
-------

Figures of release 1.0 are those of run ``final`` (``runs/signoff.csv`` at
``2d8e9a4``); those of release 1.1 are from run ``r11``'s sign-off of each
level (the slice's equal the run that renewed its record rows, on the same
DEF, sha256 ``5f799843``), and the function figures from the bench in the
same runs. Run ``r12``, the clean run of the release commit ``e2eb698``, made
the same ECO counts and the same DEFs and gave every figure of this table
the same (``runs/closure.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - slice setup slack at SS (estimate)
     - +73.7 ps
     - +66.4 ps
   * - slice hold slack at FF
     - +7.9 ps
     - +7.9 ps (7.864)
   * - top setup slack at SS
     - +55.9 ps
     - +56.5 ps
   * - top hold slack at FF
     - +8.4 ps
     - +8.4 ps
   * - static IR drop, slice / top
     - 0.75% / 1.55%
     - 0.75% / 1.56%
   * - power at TT, slice / block
     - 29.53 mW / 248.7 mW
     - 29.60 mW / 249.2 mW
   * - cells at synthesis, slice
     - 22,751
     - 22,927 (the full new RTL); the routed slice is 1.0's with 216 added
   * - cell area, slice
     - 4,418.7 um2
     - 4,451.0 um2
   * - slice utilization after routing
     - 54.0%
     - 54.2%
   * - slice wire length
     - 247,042 um
     - 250,183 um
   * - lookups a cycle, both workload patterns
     - 4.000, 4.000
     - 4.000, 4.000
   * - ``throughput`` run, after a core reset / full FIFOs
     - 3.469 / 3.452
     - 3.469 / 3.452
   * - latency
     - 10 cycles
     - 10 cycles
   * - ``misspath`` filter snoops a cycle
     - 1.000
     - 1.000
   * - longest done miss entry wait, ``misspath`` (cycles with credits)
     - 2,503
     - 216 (bound 531)

The slice's sign-off reads the ECO's size as the frozen check's figures::

   cells_added 216, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 672

and ``make eco-report`` counts the DEF difference against release 1.0's::

   components added (logic)         216
   components added (fill)          151
   components removed (logic)       0
   components removed (fill)        257
   components moved (logic)         0
   components resized (fill)        78
   nets added                       216
   nets removed                     0
   nets with other connections      90
   nets with other wiring only      366

Setup slack in the slice is 7.3 ps lower than 1.0's. The worst path of the
sign-off (``u_pending.open[11]`` to ``snp_data[43]``, SS, functional mode)
holds none of the patch's cells; its change against 1.0 was not traced cell
by cell. The patch adds a gate after each free-entry flag and loads the 41
done flags, and the detailed router changed the wiring of 366 nets that it
did not have to reroute. Hold is unchanged within 0.1 ps.

The layout pictures are not renewed: at 600 pixels the 216 cells, in a
region of 46 x 29 um, do not show.
