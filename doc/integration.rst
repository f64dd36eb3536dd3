Snoop filter integration
========================

The snoop filter (``snoop_filter``) is delivered as one hard block for the
I/O die. It sits between the four root complexes on its south edge, the
fabric stop on its north edge and the I/O cache on its east edge, and takes
its clocks, resets, register port and scan ports on its west edge. Inside,
eight hardened slices (``filter_slice``) stand in two rows of four, and the
top's own logic fills the band between the rows. Behaviour at the ports and
registers is specified in the Snoop filter interface document. This manual
gives what the chip needs to place, clock, reset, test and supply the block.

Every figure is given with the run that made it. Runs are named by their
folder under ``build/``, and the runs themselves are listed at the end. A
figure marked (e) rests on the SRAM macros' typical-only timing or power
view and is an estimate.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - outline
     - 567.732 x 272.160 um (154,514 um2), origin at the lower left corner
     - top layout, ``snoop_filter/final``
   * - core
     - 4.05 um inside the outline on every side
     - top layout
   * - slices
     - 132.408 x 105.570 um each, south row at y 4.05 um (R0), north row at y 162.54 um (MX), columns at x 4.080, 146.448, 288.816 and 431.232 um
     - top layout
   * - band
     - y 109.62 to 162.54 um, standard-cell rows from y 111.78 to 160.38 um
     - top layout
   * - signal layers
     - M2 to M7 at the top, M1 to M6 in the slices, which the top crosses on M7 only
     - top and slice layouts
   * - supply layers
     - M8 and M9 mesh over the whole block, with M7 straps down to each slice's M6 straps
     - top layout

The block uses no layer above M7 for signals. M8 and M9 hold its supply
mesh, and its supply pins are the M9 straps (see Supply). The whole outline
is a keep-out for the chip's cells and for its signal wires on M1 to M7.
No tracks on M8 or M9 are reserved for chip signals crossing the block,
and no such crossing has been checked for DRC or coupling. The DEF carries
no routing or placement blockage, so an abstract of the block must block
M1 to M7 over the whole outline.

The block's DRC and LVS were run on the block alone. No halo towards a
neighbour has been set or checked, so the chip's spacing rule for hard
blocks applies at every edge. Note that the M9 straps stop 4.04 um short of
the north and south edges.

Pins
----

Pins are placed by the layout flow inside fixed regions of each edge, so a
later layout can move a pin within its region. Only ``core_clk`` has a fixed
place. Exact positions are in the hand-off DEF, and the spans below are of
pin centres in the top layout of the runs listed at the end.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span along the edge (um)
     - pins
   * - ``rc0_*``
     - south
     - M7
     - x 12.18 to 128.40
     - 132
   * - ``rc1_*``
     - south
     - M7
     - x 154.51 to 270.74
     - 132
   * - ``rc2_*``
     - south
     - M7
     - x 296.85 to 412.94
     - 132
   * - ``rc3_*``
     - south
     - M7
     - x 439.31 to 555.54
     - 132
   * - ``fab_*``
     - north
     - M7
     - x 186.51 to 381.20
     - 263
   * - ``ioc_*``
     - east
     - M4
     - y 114.44 to 137.48
     - 76
   * - ``core_clk``
     - west
     - M4
     - y 136.09, fixed at the middle of the band
     - 1
   * - ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y 111.66 to 160.52
     - 157
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 52 straps each, see Supply
     - 2

M7 pins are 0.032 x 0.069 um and M4 pins 0.084 x 0.024 um, each on the
outline. Each root port's pins lie over the south slice of the column that
holds its FIFO, and they reach the band on M7 across that slice.

Clocks
------

``core_clk`` and ``reg_clk`` are asynchronous to each other. Both run at
100 MHz in scan shift.

.. list-table::
   :header-rows: 1

   * - pin
     - functional frequency
     - first cell behind the pin
     - gated
   * - ``core_clk``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C
     - ``BUFx16f_ASAP7_75t_L`` (2.26 fF at SS), 5.1 um inside the west edge
     - yes, 106 clock gates at the top and 67 in each slice
   * - ``reg_clk``
     - 100 MHz (10 ns)
     - ``BUFx12_ASAP7_75t_R`` (1.12 fF at SS)
     - no

The core clock tree is a trunk built by hand from the pin to a tap at each
slice column, with each slice's own tree and the top's trees under the taps
(see the specification, section Clock tree). Insertion is the delay from the
pin to the clock pins of the flops and SRAM macros, and skew is the greatest
less the least.

.. list-table::
   :header-rows: 1

   * - clock and sinks
     - corner
     - least (ps)
     - mean (ps)
     - greatest (ps)
     - skew (ps)
     - run
   * - ``core_clk``, all 54,168 flops and macros of both levels, flat
     - SS
     - 432.3
     - 453.4
     - 496.1
     - 63.9
     - ``flat_timing``
   * - same
     - FF
     - 269.3
     - 286.6
     - 318.6
     - 49.3
     - ``flat_timing``
   * - ``core_clk``, the top's 9,016 flops, slices as views
     - SS
     - 442.7
     - 475.5
     - 503.5
     - 60.8
     - ``signoff/snoop_filter``
   * - same
     - FF
     - 277.7
     - 296.8
     - 325.3
     - 47.5
     - ``signoff/snoop_filter``
   * - ``core_clk``, the 5,644 sinks of one slice, flat (means of the eight slices)
     - SS
     - 432.3 to 443.6
     - 444.8 to 456.2
     - 467.1 to 478.4
     - 34.8
     - ``flat_timing``
   * - same
     - FF
     - 270.8 to 279.8
     - 281.4 to 290.4
     - 296.5 to 305.5
     - 25.7 to 25.8
     - ``flat_timing``
   * - ``reg_clk``, 207 flops
     - SS
     - 128.1
     - 129.2
     - 129.8
     - 1.7
     - ``signoff/snoop_filter``
   * - same
     - FF
     - 65.1
     - 66.9
     - 68.8
     - 3.7
     - ``signoff/snoop_filter``

The limits are 600 ps of insertion and 100 ps of skew over both levels.
The flat run times the routed netlists and parasitics of both levels
together, and the sign-off run times the top against the slices' timing
views. On the top's own flops the two runs differ by about 8 ps in the mean
at SS (467.7 ps flat against 475.5 ps). ``reg_clk`` reaches no slice and is
not part of the flat run.

Every port delay of the block counts from the clock's arrival at one of the
top's registers whose insertion is nearest the mean, which is 475.5 ps at
SS, 361.9 ps at TT and 296.8 ps at FF for ``core_clk`` and 129.2 ps, 89.2
ps and 66.9 ps for ``reg_clk`` (run ``signoff/snoop_filter``). The 2,500
port registers on ``core_clk`` lie within 28.5 ps of that mean at every
corner. A neighbour should therefore clock its port registers at the
arrival of the clock at the block's pin plus this mean. Any difference is
taken from the port budgets below, and a neighbour clocked later than the
reference takes it from the block's input hold slack as well.

Port budgets
------------

The budget is the share of the period given to the outside of the block,
from the neighbour's clock edge to the block's pin for an input, or from
the pin to the neighbour's capturing edge for an output. It is set as the
maximum input and output delay, with a minimum of 0 ps, so hold at the pins
is closed inside the block against a zero outside delay. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF in every
run. Uncertainty is 35 ps for setup and 8 ps for hold, and cell and wire
delays carry a 5% derate (10% on the SRAM macros).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget, functional mode
     - worst setup slack at SS, input and output (ps)
     - worst hold slack at FF, input and output (ps)
   * - root ports ``rcN_*``
     - ``core_clk``
     - 530 ps
     - 58.3 (``rc3_req_valid``), 187.9 (``rc0_cpl_data[10]``)
     - 18.3, 62.3
   * - fabric ``fab_*``
     - ``core_clk``
     - 420 ps
     - 153.2 (``fab_in_valid``), 283.9 (``fab_mem_data[53]``)
     - 30.3, 77.6
   * - I/O cache ``ioc_*``
     - ``core_clk``
     - 470 ps
     - 257.7 (``ioc_binv_ready``), 423.8 (``ioc_binv_valid``)
     - 16.2, 67.5
   * - register port ``reg_*``
     - ``reg_clk``
     - 5.0 ns
     - 4,817.7, 4,663.5
     - 15.0, 63.5
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``reg_clk`` for chain 39, ``core_clk`` for the others
     - 40% of the period (470.4 ps, 4.0 ns on ``reg_clk``)
     - 106.4 (``scan_in[27]``), 154.4 (``scan_out[28]``)
     - 9.6 (``scan_in[39]``), 71.1

Slack figures are from run ``signoff/snoop_filter``, functional mode. In
scan shift every port gets 4.0 ns of the 10 ns period. The resets have no
port budget. Each is asserted asynchronously and bounded to one core period
(1.176 ns) from its pin, without a hold check, and both test controls are
static in functional operation.

Every output is driven by a flop through buffers only. Every input reaches
its first flop through at most a few gates (FIFO write enables and the
enables of their clock gates), with one exception. ``ioc_binv_ready``
reaches the clock-gate enable of the back-invalidate output register and
the valid bit of its spare entry through one or two gates, because the
sender of a valid/ready handshake must see the transfer at the same edge as
the receiver (specification, section Output arbiters).

.. list-table::
   :header-rows: 1

   * - check
     - run
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - top with slice views, functional mode
     - ``signoff/snoop_filter``
     - +58.3
     - +8.6
   * - top with slice views, scan shift
     - ``signoff/snoop_filter``
     - +289.7
     - +8.6
   * - slice alone, functional mode
     - ``filter_slice/signoff_r7``
     - +64.3 (e)
     - +7.8
   * - both levels flat, functional mode
     - ``flat_timing``
     - +64.2 (e)
     - +7.0
   * - both levels flat, scan shift
     - ``flat_timing``
     - +273.9
     - +7.0

Flow control and the first counted edge
---------------------------------------

Handshakes, credit rules and message formats are specified in the Snoop
filter interface document, sections Handshakes and Resets. The table
collects what a neighbour needs at reset. Every credit input is sampled
by a register.

.. list-table::
   :header-rows: 1

   * - channel
     - kind
     - sender
     - state after ``core_rst_n``
     - first edge that counts
   * - ``rcN_req_*``
     - valid/ready
     - root port N
     - ``rcN_req_ready`` 0
     - the first edge at which ``rcN_req_ready`` is 1, at least 256 edges after ``core_rst_n`` rises
   * - ``fab_in_*``
     - valid/ready
     - fabric stop
     - ``fab_in_ready`` 0
     - as for the root ports
   * - ``ioc_binv_*``
     - valid/ready
     - filter
     - ``ioc_binv_valid`` 0
     - every edge with both 1
   * - ``ioc_done_*``
     - always accepted
     - I/O cache
     - no done is due, since no back-invalidate is outstanding
     - every edge with ``ioc_done_valid`` 1
   * - ``rcN_cpl_*`` with ``rcN_cpl_credit``
     - credit
     - filter
     - counter at 0
     - a credit pulse sampled on the third rising edge of ``core_clk`` after ``core_rst_n`` rises, or later
   * - ``fab_snp_*`` filter snoops with ``fab_snp_credit``
     - credit
     - filter
     - counter at 0
     - as for completion credits
   * - ``fab_snp_*`` answers with ``fab_snp_rsp_credit``
     - credit
     - filter
     - counter at 0
     - as for completion credits
   * - ``fab_mem_*`` with ``fab_mem_credit``
     - credit
     - filter
     - counter at 0
     - as for completion credits
   * - ``reg_req``, ``reg_ack``
     - four-phase
     - register master
     - ``reg_ack`` 0
     - ``reg_ack`` is raised only once both halves of the register bridge are out of reset and the slices have initialized

A receiver drives its first credit pulse after the second edge, so that the
block samples it on the third. Pulses that arrive during initialization are
counted. A counter holds at most 15 credits, and a receiver must never have
more than 15 outstanding. The filter sends on a credit channel only while
it holds a credit of it, so no message leaves before the receiver's first
pulse has been counted.

Resets
------

Each reset belongs to one clock domain and can be asserted alone, at any
time.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum pulse
     - effect
   * - ``core_rst_n``
     - ``core_clk``
     - 3 cycles with the clock running (3.53 ns at 850 MHz)
     - clears every queue, FIFO, pending entry, credit counter and register, drops every message in flight and holds both halves of the register bridge, then initializes the SRAMs for 256 cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - 3 cycles with the clock running (30 ns at 100 MHz)
     - resets the ``reg_clk`` half of the register bridge and holds the core half until both have seen each other leave reset, and leaves core traffic and the registers untouched

A reset pin is sampled by a two-flop synchronizer of its own clock, so the
logic behind it is held from the third edge after the pin falls and leaves
reset on the third edge after it rises. Each pin also clears the register
bridge's synchronizer flops of its own domain asynchronously, so it must
be driven free of glitches. In test mode (``test_mode`` 1) each pin passes
its synchronizer and resets the logic directly.

At a core reset the root complexes, the fabric stop and the I/O cache must
be reset with the block. When ``core_rst_n`` rises, no message for the
filter may be in flight, the I/O cache must hold no line, and every
receiver restarts its credits from zero and grants them as pulses. A
register transfer in progress when either reset is asserted is abandoned.
If ``reg_req`` is still 1 once both halves are out of reset, it is performed
again, so a write can take effect twice. After a reset of ``reg_rst_n``
alone, software reads PERR_LOG and ERR_INJECT back (interface, section
Resets).

Registers
---------

The register map, reset values and the four-phase transfer are specified
in the Snoop filter interface document, section Registers. Word addresses
0 to 3 and 8 to 23 of the 5-bit ``reg_addr`` are used, and the others read
0 and ignore writes. The registers live in the core domain and are reached
through the register bridge, so a transfer waits for ``core_clk`` and for
the end of initialization.

Test
----

Scan is full, with muxed scan flops and no compression. The register
bridge's synchronizer flops, which have an asynchronous clear, are the only
ones outside the chains (140 of the top's 9,223 registers, 134 of them on
``reg_clk``). The reset synchronizers' stages are on the chains. The block
contains no memory BIST, so the 40 SRAM macros are reached only through
functional operation.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops a chain
     - run
   * - 0 to 31, four a slice (slice S holds chains 4S to 4S+3)
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``core_clk``
     - 1,409 in chain 4S, 1,410 in the other three
     - slice layout, ``filter_slice/flow``
   * - 32 to 37
     - ``scan_in[37:32]``, ``scan_out[37:32]``
     - ``core_clk``
     - 1,287
     - top layout, ``snoop_filter/layout``
   * - 38
     - ``scan_in[38]``, ``scan_out[38]``
     - ``core_clk``
     - 1,288
     - top layout
   * - 39
     - ``scan_in[39]``, ``scan_out[39]``
     - ``reg_clk``
     - 73
     - top layout

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - 850 MHz and 100 MHz
   * - scan shift
     - 1
     - 1
     - both at 100 MHz
   * - scan capture
     - 0
     - 1
     - both at 100 MHz, resets controlled from their pins

``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate, so every gated flop shifts. ``test_mode`` only bypasses
the two reset synchronizers. No chain mixes the two clocks. In functional
operation ``scan_in`` is ignored and each ``scan_out`` follows the last
flop of its chain.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, without power domains
or switches. Its pins are the M9 straps of its mesh, 1.6 um wide, from y
4.04 to 268.12 um.

.. list-table::
   :header-rows: 1

   * - net
     - M9 strap centres (um)
     - straps
   * - ``VDD``
     - x 12.15 + 10.8k
     - 52 (k is 0 to 51)
   * - ``VSS``
     - x 6.75 + 10.8k
     - 52

The static drop was computed with ideal sources at feed points on these
straps, under a checkerboard of supply bumps. The bumps have 16 um pads on
a 37.8 um pitch, 15 columns by 7 rows, centred at x 22.95 + 37.8c and y
22.68 + 37.8r, with ``VDD`` where c + r is even (53 bumps) and ``VSS`` where
it is odd (52 bumps). Each pad feeds the straps of its own net that it
covers, at three points 6 um apart, which gives 222 ``VDD`` and 228 ``VSS``
feed points. The points are generated from the power grid into
``flow/snoop_filter/power_sources.toml`` by ``make top-bumps``. The
chip's bumps or upper grid must supply the block at these points, because
the drop from a bump to the M9 straps is not part of the analysis below.

The 3% static drop allowed on each rail is split as 1.0% inside a slice
and 2.0% from the feed points to the slices' supply pins. The analysis runs
at TT (0.70 V) on the power of the workload run.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - slice
     - 1.0%
     - 0.729% (5.10 mV, at the LRU macro) (e)
     - 0.749% (5.24 mV, at the LRU macro) (e)
     - ``filter_slice/signoff_r7``
   * - top
     - 2.0%
     - 2.137% (15.0 mV, at ``u_slice0``) (e), over its share
     - 2.186% (15.3 mV, at ``u_slice6``) (e), over its share
     - ``signoff/snoop_filter``
   * - sum of the two worst figures
     - 3.0%
     - 2.87%
     - 2.94%
     -

Power was taken at TT over the workload run of the testbench (``+test=workload``,
11,631 cycles of ``core_clk``, 13.68 us), with activity from a simulation
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
     - run
   * - one slice
     - 29.28 mW (e)
     - ``filter_slice/signoff_r7``
   * - of which its five SRAM macros
     - 25.37 mW (e), 12.37 mW from their Liberty view at the run's activity and 13.0 mW assumed (3 mW for each 256x64 and 1 mW for the 64x28)
     - ``filter_slice/signoff_r7``
   * - of which standard cells
     - 3.91 mW, 1.06 mW of it in the clock tree
     - ``filter_slice/signoff_r7``
   * - eight slices
     - 234.28 mW (e), each counted at its own run's 29.28 mW
     - ``signoff/snoop_filter``
   * - top logic
     - 11.89 mW, 3.17 mW of it in the clock tree
     - ``signoff/snoop_filter``
   * - whole block
     - 246.2 mW (e), about 352 mA at 0.70 V
     - ``signoff/snoop_filter``
   * - all 40 SRAM macros
     - 203 mW (e), eight times the slice's macro power
     - derived from ``filter_slice/signoff_r7``

The SRAM macros have only a typical Liberty view (0.7 V, 25 C), used at
every corner. Every slack through a macro, the macro power, and with it the
total power and both drop figures, are therefore estimates. Dynamic drop
has not been analysed.

Hand-off
--------

``make handoff`` writes the top's DEF, GDS, netlist, SPEF of each corner
and its SDC files into ``build/handoff/snoop_filter``, and the slice's
views beside them. There is no LEF abstract or Liberty view of the top yet,
so the chip must build its abstract from the DEF and time the block flat
or from the netlist and SPEF. The block's SDC takes its port reference from
the sign-off's SDC procedure ``at_mean_arrival``, so a chip-level SDC must
give the same budgets against its own clock latency.

Known weaknesses and open items
-------------------------------

The items below come from the sign-off's pending list (``signoff/pending``),
the specification (section Known weaknesses), the Design review document
and the runs named.

- The top fails its static drop share, 2.14% on ``VDD`` and 2.19% on
  ``VSS`` against 2.0% (run ``signoff/snoop_filter``). The worst points are
  the slices' supply pins near their middles, where the mesh reaches the
  slices' M6 straps through 0.544 um M7 straps. The path of the drop has
  not been analysed, and the earlier whole run on the top
  (``snoop_filter/signoff_r1``) gave 0.21%, a difference not yet explained.
  The top's grid can still change, and with it the feed points.
- The top is not signed off. Besides the drop, its record item is open
  because ``runs/signoff.csv`` has no row for the top yet. The slice signs
  off (``filter_slice/signoff_r7``, SIGNOFF PASS).
- With every root port walking all eight slices, the workload reaches
  3.661 lookups a cycle against the goal of 4.0 (runs
  ``filter_slice/signoff_r7`` and ``signoff/snoop_filter``), limited by
  head-of-line blocking at the root-port FIFOs. The goal of 4.0 is met with
  each root port on two slices. A change of the top's RTL for this
  replaces every top figure in this manual with those of the new runs.
- The single fabric snoop queue at the top blocks in the same way, and a
  snoop-done behind a fabric snoop that waits for it waits too.
- ``ioc_binv_ready`` is not registered at the boundary (see Port budgets).
- The time a done miss entry waits for its SRAM update is not bounded by
  any check (Design review, MF-7).
- Which fills a back-invalidate removes at the I/O cache is not pinned
  down (specification, section Protocol models, case M11). With an I/O
  cache that drops every fill outstanding at the back-invalidate, a request
  can complete with result 0 for a line that the I/O cache does not hold.
  The I/O cache's design must be settled against this case.
- Slack, power and drop figures through the SRAM macros rest on their
  typical-only views, and the parasitics of all three corners come from one
  set of RC rules (run ``signoff/snoop_filter``).
- LVS traces the metal to the SRAM macros' pins and treats the macros as
  black boxes, because the kit has no LVS deck for them (run record Routed
  slice and its sign-off runs).
- In the top's sign-off run, 6,476 of 40,186 timed endpoints fall under one
  of its 20 timing exceptions, so the setup figure covers the rest. Which
  exceptions take them has not been checked.
- The flat run leaves 892 drivers (0.32%) without parasitics.
- The scan chains of the present layouts have not been checked by a shift
  simulation. The last shift run passed on an earlier slice layout (5,541
  flops), where three of the four chains inverted the shifted data, so the
  polarity of each chain must be taken from a shift simulation of the final
  netlists. No test patterns have been generated.
- ``make signoff`` has not been run end to end from a clean checkout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - layout
   * - ``signoff/snoop_filter``
     - the top's whole sign-off run, FAIL on static drop, levels and record (the levels item passes against ``filter_slice/signoff_r7`` when run alone)
     - top of RTL commit 7b1b64b, with the slice views of the layout below
   * - ``filter_slice/signoff_r7``
     - the slice's whole sign-off run, PASS
     - slice of RTL commit 7b1b64b, the same layout as its runs ``signoff_r5`` and ``signoff_r6``
   * - ``flat_timing``
     - ``make flat-timing``, SS and FF in functional and shift modes, with the slice netlist and parasitics of ``filter_slice/signoff_r5``
     - the two layouts above
   * - ``snoop_filter/layout``
     - the top's layout flow, scan stitching log
     - top layout above
   * - ``filter_slice/flow``
     - the slice's layout flow, scan stitching log
     - slice layout above

Pin positions, the outline and the clock-gate counts are read from the
top's DEF and the final netlists of both levels in these layouts.
