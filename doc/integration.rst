Snoop filter integration
========================

The snoop filter (``snoop_filter``) is delivered as one hard block for the
I/O die. It sits between the four root complexes on its south edge, the
fabric stop on its north edge and the I/O cache on its east edge, and takes
its clocks, resets, register port and most scan ports on its west edge. Inside,
eight hardened slices (``filter_slice``) stand in two rows of four, and the
top's own logic fills the band between the rows. Behaviour at the ports and
registers is specified in the Snoop filter interface document. This manual
gives what the chip needs to place, clock, reset, test and supply the block.

Every figure is given with the run that made it. The figures are those of
release 2.0.3 (950 MHz, 1.052 ns), from the run ``r33`` of commit
``e0aafb1`` and the project's own checks in that run's build, and a run is
named by its folder under that build (for example ``r33:
signoff/snoop_filter``). The runs are listed at the end. A figure marked
(e) rests on the SRAM macros' typical-only timing or power view and is an
estimate.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - outline
     - 567.732 x 275.400 um (156,353 um2), origin at the lower left corner
     - top layout, ``r33: snoop_filter/final``
   * - core
     - 4.05 um inside the outline on every side
     - top layout
   * - slices
     - 132.408 x 107.190 um each, south row at y 4.05 um (R0), north row at y 164.16 um (MX), columns at x 4.080, 146.448, 288.816 and 431.232 um
     - top layout
   * - band
     - y 111.24 to 164.16 um, standard-cell rows from y 113.40 to 162.00 um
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
the south edge, and 4.04 um (``VDD``) or 3.25 um (``VSS``) short of the north
edge.

Pins
----

Pins are placed by the layout flow inside fixed regions of each edge, so a
later layout can move a pin within its region. Only ``core_clk`` has a fixed
place. Exact positions are in the hand-off LEF, and the spans below are of
pin centres in the top layout ``r33: snoop_filter/final``.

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
     - x 148.50 to 213.14
     - 132
   * - ``rc1_*``
     - south
     - M7
     - x 217.23 to 281.74
     - 132
   * - ``rc2_*``
     - south
     - M7
     - x 285.84 to 350.48
     - 132
   * - ``rc3_*``
     - south
     - M7
     - x 354.58 to 419.22
     - 132
   * - ``fab_*``
     - north
     - M7
     - x 186.51 to 381.20
     - 263
   * - ``ioc_*``
     - east
     - M4
     - y 114.92 to 160.91
     - 76
   * - ``scan_in[31:16]``, ``scan_out[31:16]`` (slices 4 to 7)
     - east
     - M4
     - y 113.29 to 162.16
     - 32
   * - ``core_clk``
     - west
     - M4
     - y 137.72, fixed at the middle of the band
     - 1
   * - ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0 to 15 and 32 to 39
     - west
     - M4
     - y 113.29 to 162.16
     - 125
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 52 straps each, see Supply
     - 2

M7 pins are 0.032 x 0.069 um and M4 pins 0.084 x 0.024 um, each on the
outline. The root ports' pins lie under the middle half of the band, where
their FIFOs sit, a quarter of that span each, and reach the band on M7
across the slice below (slice 2 or 4).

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
     - 950 MHz (1.052 ns) at SS, 0.63 V, 100 C, or 850 MHz (1.176 ns) in the base grade, on the same layout
     - ``BUFx16f_ASAP7_75t_L`` (2.26 fF at SS), 5.1 um inside the west edge
     - yes, 138 clock gates at the top and 67 in each slice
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
   * - ``core_clk``, all 57,066 flops and macros of both levels, flat
     - SS
     - 456.7
     - 477.4
     - 522.7
     - 66.0
     - ``r33: flat_timing``
   * - same
     - FF
     - 291.9
     - 307.0
     - 342.6
     - 50.7
     - ``r33: flat_timing``
   * - ``core_clk``, the top's 11,018 flops, slices as views
     - SS
     -
     - 490.7
     -
     - 60.3
     - ``r33: signoff/snoop_filter``
   * - same
     - FF
     -
     - 308.9
     -
     -
     - ``r33: signoff/snoop_filter``
   * - ``core_clk``, the 5,756 sinks of one slice, flat (ranges over the eight slices)
     - SS
     - 447.3 to 454.5
     - 462.9 to 470.1
     - 484.9 to 492.1
     - 37.5 to 37.6
     - ``r33: snoop_filter/layout``, flat clock report
   * - ``reg_clk``, the register bridge's 207 flops
     - SS
     -
     - 103.4
     -
     - 1.7
     - ``r33: signoff/snoop_filter``
   * - same
     - FF
     -
     - 53.8
     -
     - 1.4
     - ``r33: signoff/snoop_filter``

The limits are 600 ps of insertion and 100 ps of skew over both levels.
The flat run times the routed netlists and sign-off parasitics of both
levels together, and the sign-off run times the top against the slices'
timing views, which gives the mean of the top's own flops and the skew of
all its clock pins. The flat clock report (``make top-clock-flat``) reads
the top's layout extraction in OpenSTA at SS without derates, and gives
447.3 to 516.7 ps (69.4 ps of skew) over all 57,066 sinks. ``reg_clk``
reaches no slice and is not part of the flat runs.

Every port delay of the block counts from the clock's arrival at one of the
top's registers whose insertion is nearest the mean, which is 490.7 ps at
SS, 375.1 ps at TT and 308.9 ps at FF for ``core_clk`` and 103.4 ps, 71.5
ps and 53.8 ps for ``reg_clk`` (``r33: signoff/snoop_filter``). The
2,501 port registers on ``core_clk`` lie within 27.8 ps of that mean at
every corner, against the sign-off's limit of 52.6 ps. A neighbour should
therefore clock its port registers at the arrival of the clock at the
block's pin plus this mean. Any difference is taken from the port budgets
below, and a neighbour clocked later than the reference takes it from the
block's input hold slack as well.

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
     - 11.8 (``rc2_req_data[8]``), 127.5 (``rc0_cpl_valid``)
     - 10.9 (``rc0_req_data[72]``), 66.7
   * - fabric ``fab_*``
     - ``core_clk``
     - 420 ps
     - 82.2 (``fab_in_valid``), 284.0 (``fab_mem_data[7]``)
     - 29.3, 67.6
   * - I/O cache ``ioc_*``
     - ``core_clk``
     - 470 ps
     - 76.2 (``ioc_binv_ready``), 338.4 (``ioc_binv_valid``)
     - 46.6, 60.3
   * - register port ``reg_*``
     - ``reg_clk``
     - 5.0 ns
     - 4,836.1, 4,725.6
     - 7.8, 62.1
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``reg_clk`` for chain 39, ``core_clk`` for the others
     - 40% of the period (420.8 ps, 4.0 ns on ``reg_clk``)
     - 83.4 (``scan_in[36]``), 115.4 (``scan_out[37]``)
     - 6.7 (``scan_in[39]``), 62.5

Slack figures are timed in functional mode on the netlist and sign-off
extraction of ``r33: signoff/snoop_filter`` with the slices' views, as the
worst path from each group's inputs and to its outputs (OpenROAD's timer,
the top's functional SDC). The ``rcN_req_ready`` and ``fab_in_ready``
outputs pass an AND gate after their register and are left out of the
table. Their worst setup slack at SS is 110.4 ps (``rc2_req_ready``) and
272.1 ps, their worst hold slack at FF 101.0 ps (``rc0_req_ready``) and
127.6 ps. In scan shift every port gets 4.0 ns of the 10 ns period. The resets have no
port budget. Each is asserted asynchronously and bounded to one core period
(1.052 ns) from its pin, without a hold check, and both test controls are
static in functional operation.

Every output is driven by a flop through buffers only, except
``rcN_req_ready`` and ``fab_in_ready``. Each of these is its register ANDed
with the second stage of the core reset synchronizer, so that it is 0 from
the third edge after ``core_rst_n`` falls. Every input reaches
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
     - ``r33: signoff/snoop_filter``
     - +11.8
     - +4.5
   * - top with slice views, scan shift
     - ``r33: signoff/snoop_filter``
     - +165.6
     - +4.5
   * - slice alone, functional mode
     - ``r33: signoff/filter_slice``
     - +34.6
     - +8.3
   * - both levels flat, functional mode
     - ``r33: flat_timing``
     - +15.1
     - +4.5
   * - both levels flat, scan shift
     - ``r33: flat_timing``
     - +165.9
     - +4.5

The worst setup path of the slice alone passes no SRAM macro. It runs from
the pending table's open flags into the compare stage's free-entry count
(+34.6 ps). The worst path through a macro runs from a presence macro's
read data into the compare stage (+73.1 ps, e), timed on the netlist and
extraction of ``r33: signoff/filter_slice`` in the same way as the port
slacks. The worst setup path of the top runs from ``rc2_req_data[8]`` into
entry 3 of root port 2's FIFO (+11.8 ps). That of the flat run runs from
root port 2's ``sent_stream_q[0]`` into ``stream_busy[35]`` of the ordering
tracker (+15.1 ps), and the port path reads +26.1 ps there. Neither passes
an SRAM macro.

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
     - ``rcN_req_ready`` 0 from the third edge after ``core_rst_n`` falls
     - the first edge at which ``rcN_req_ready`` is 1, at least 256 edges after ``core_rst_n`` rises
   * - ``fab_in_*``
     - valid/ready
     - fabric stop
     - ``fab_in_ready`` 0 from the third edge after ``core_rst_n`` falls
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
     - 3 cycles with the clock running (3.16 ns at 950 MHz, 3.53 ns at 850 MHz)
     - clears every queue, FIFO, pending entry, credit counter and register, drops every message in flight and holds both halves of the register bridge, then initializes the SRAMs for 256 cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - 3 cycles with the clock running (30 ns at 100 MHz)
     - resets the ``reg_clk`` half of the register bridge and holds the core half until both have seen each other leave reset, and leaves core traffic and the registers untouched

A reset pin is sampled by a two-flop synchronizer of its own clock, so the
logic behind it is held from the third edge after the pin falls and leaves
reset on the third edge after it rises. Each pin also clears the register
bridge's synchronizer flops of its own domain asynchronously, and
``core_rst_n`` also those of the ``reg_clk`` half that carry the core half's
state, so that no ``reg_ack`` follows its fall. ``reg_rst_n`` also enters a
synchronizer of ``core_clk``. Both pins must be driven free of glitches. In test mode
(``test_mode`` 1) each pin passes its synchronizer and resets the logic
directly.

At a core reset the root complexes, the fabric stop and the I/O cache must
be reset with the block. When ``core_rst_n`` rises, no message for the
filter may be in flight, the I/O cache must hold no line, and every
receiver restarts its credits from zero and grants them as pulses. A
register transfer in progress when either reset pin falls is abandoned,
and no ``reg_ack`` is raised from that fall until both halves are out of
reset and the slices have initialized. If ``reg_req`` is still 1 then, it is
performed again, so a write can take effect twice. After a reset of ``reg_rst_n``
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
ones outside the chains (142 of the top's 11,225 registers, 134 of them on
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
     - 1,437 in chain 4S, 1,438 in the other three
     - slice layout, ``r33: filter_slice/flow``
   * - 32 to 38
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - ``core_clk``
     - 1,572 in chain 32, 1,573 in the other six
     - top layout, ``r33: snoop_filter/layout``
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
     - 950 MHz (or 850 MHz) and 100 MHz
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

A shift simulation of the final netlists of both levels (``r33:
sim_checks``) shifted every chain at its full length with no bit error.
The first chain of every slice (chains 0, 4 and so on to 28), chains 33 to
38 and chain 39 invert the shifted data, and the other 25 chains keep it,
so test patterns must take each chain's polarity from that report.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, without power domains
or switches. Its pins are the M9 straps of its mesh, 1.6 um wide, from y
4.04 um to 271.36 um (``VDD``) or 272.15 um (``VSS``).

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
24.30 + 37.8r, with ``VDD`` where c + r is even (53 bumps) and ``VSS`` where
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
     - 0.789% (5.53 mV, at the LRU macro) (e)
     - 0.808% (5.66 mV, at the LRU macro) (e)
     - ``r33: signoff/filter_slice``
   * - top
     - 2.0%
     - 1.493% (10.4 mV, at ``u_slice6``) (e)
     - 1.303% (9.12 mV, at ``u_slice5``) (e)
     - ``r33: signoff/snoop_filter``
   * - sum of the two worst figures
     - 3.0%
     - 2.28%
     - 2.11%
     -

The top's worst points lie on the slices' M6 supply pins, between the top's
M7 straps. The top's M7 and M8 straps of each net stand every 5.4 um
(specification, section Partitions and floorplan).

Power was taken at TT over the workload run of the testbench with
``core_clk`` at 1.052 ns (``+test=workload +period_ns=1.052``), with
activity from a simulation without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
     - run
   * - one slice
     - 31.64 mW (e)
     - ``r33: signoff/filter_slice``
   * - of which its five SRAM macros
     - 26.84 mW (e), 13.84 mW from their Liberty view at the run's activity and 13.0 mW assumed (3 mW for each 256x64 and 1 mW for the 64x28)
     - ``r33: signoff/filter_slice``
   * - of which standard cells
     - 4.80 mW, 1.27 mW of it in the clock tree
     - ``r33: signoff/filter_slice``
   * - eight slices
     - 253.12 mW (e), each counted at its own run's 31.64 mW
     - ``r33: signoff/snoop_filter``
   * - top logic
     - 17.68 mW, 4.47 mW of it in the clock tree
     - ``r33: signoff/snoop_filter``
   * - whole block
     - 270.8 mW (e), about 387 mA at 0.70 V
     - ``r33: signoff/snoop_filter``
   * - all 40 SRAM macros
     - 214.7 mW (e), eight times the slice's macro power
     - derived from ``r33: signoff/filter_slice``

The SRAM macros have only a typical Liberty view (0.7 V, 25 C), used at
every corner. Every slack through a macro, the macro power, and with it the
total power and both drop figures, are therefore estimates. Dynamic drop
has not been analysed.

Hand-off
--------

``make handoff`` writes the views of both levels into ``build/handoff``.
For the top these are its GDS, LEF abstract, Liberty views at SS, TT and
FF, final and LVS netlists, SPEF of each corner and the resolved SDC files
of both modes, and the slice's views stand beside them. ``MANIFEST`` lists
the files with their sha256, commit and run (39 in ``r33: handoff``).
The chip can place the block from its LEF and time it from its Liberty
views, or time it flat from the netlist and SPEF. The LEF's obstructions
cover M1 to M9 over the whole outline, and it has no antenna values. The
mode constraints are written resolved, with the mean-arrival reference of the port budgets as a
``-reference_pin``, so a chip-level SDC must give the same budgets against
its own clock latency.

Each Liberty view is written from the routed netlist and the sign-off
extraction of its corner, with each input of a gate timed alone, as the
sign-off timer does. The top's view reads the slice's hand-off view. The
figures below are from the hand-off of ``r33`` (``r33: handoff``), which
passed every check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - LEF pins against the DEF
     - passes, 1,027 pins (1,129 shapes) at the top and 355 pins (393 shapes) in the slice
   * - LVS netlists against the final netlists
     - same instances, cells and signal nets at both levels, only taps, decaps and fillers added, every supply pin on ``VDD`` or ``VSS``
   * - final netlists against the RTL, ``scan_en`` held at 0
     - equivalent at both levels, the slices compared at their pins at the top
   * - the top's Liberty views against the routed top, SS, TT and FF
     - passes, setup within 1.3 ps and hold within 0.6 ps at every port
   * - the slice's Liberty views against the routed slice, SS, TT and FF
     - passes, setup within 0.5 ps and hold within 0.5 ps at every port

The Liberty check compares, through every port, the worst setup and hold
slack of the view with that of the routed netlist and its SPEF, with the
clocks starting at the ports. A view may read at most 5 ps more or 5 ps
less slack than the routed netlist. The resets are bounded by a
``set_max_delay`` that no arc of a view can express, and their slack is not
compared. No layout-versus-schematic run has compared the LVS netlists
with the GDS.

Known weaknesses and open items
-------------------------------

The items below come from the runs of release 2.0.3, the specification
(section Known weaknesses), the Design review document and the runs named.

- Both levels sign off. ``r33: signoff/filter_slice`` and ``r33:
  signoff/snoop_filter`` end PASS, with every check passed or not
  applicable (frozen, rebuilt and faults have nothing listed, the kit has
  no antenna rules, the slice holds no hardened block for the levels item,
  and the record item wrote its figures without a comparison). Every own
  check of ``r33`` passes, and the hand-off passes every check of its views
  (see Hand-off). The top's static drop passes at 1.49% on ``VDD`` and
  1.30% on ``VSS`` against its 2.0% share. Dynamic drop and current
  density have not been analysed.
- Hold at the top has 4.5 ps to spare at FF, alone and flat, on a scan
  path from the no-snoop completion queue of root port 3 to that of root
  port 0 (``g_cpl[3].u_cpl_port.u_ns_queue`` to
  ``g_cpl[0].u_cpl_port.u_ns_queue``).
- The sign-off's DRC deck ran on a sample of windows, 320 of the top's
  1,596 and 36 of the slice's 154, and does not judge the markers of 17
  rules (11 in the slice) that stock blocks also break. The kit has no
  antenna rules.
- The workload reaches 4.000 lookups a cycle with each root port on two
  slices, in a window without fabric snoops, in the lowest of eight
  windows with every root port walking all eight slices, from one slice or
  from slices 0, 2, 4 and 6, with every 32nd request a miss or misses at
  random, four of them on a random stream (3.9998 before rounding), and in
  the lowest of eight random windows without fabric snoops over one line
  in each of 48 sets (3.9999 before rounding). These are the bench item of
  ``r33: signoff/snoop_filter`` at seed 1. The bench counts no idle read
  slots. In 204 random windows without fabric snoops at seeds 1 to 13 and
  both periods, 16 of 6,684,672 read slots were idle (7 for a waiting
  update and 9 for completion room), and in 320 all-slices windows at
  seeds 1 to 4 none was idle (scratch run ``quiet_streams``, run record
  Two grants in a row at the completion ports). The root-port FIFOs still
  block at their heads, so traffic that keeps one slice's request queue
  full can leave other slices idle.
- The single fabric snoop queue at the top blocks in the same way, and a
  snoop-done behind a fabric snoop that waits for it waits too.
- ``ioc_binv_ready`` is not registered at the boundary (see Port budgets).
- Since release 1.1, the time a done miss entry waits for its SRAM update
  is bounded by the slice's update guard: 210 write slots while the slice
  has completion room, and 531 cycles with credits from a snoop-done to the
  completion at the root port, counted from the later of its acceptance and
  the answer or forward of every fabric snoop accepted before it (Design
  review, MF-7). A root port that withholds its completion credits still
  delays the updates of its slices.
- A back-invalidate is sent only after the completions that its slice
  decided before it (Design review, MF-8), so a root port that
  withholds its completion credits also holds that slice's
  back-invalidates. The I/O cache must apply a back-invalidate to the fills
  whose completions it has seen and keep every later fill (specification,
  section Protocol models, case M11).
- Slack, power and drop figures through the SRAM macros rest on their
  typical-only views, and the parasitics of all three corners come from one
  set of RC rules (the same 136.7 pF of wire capacitance at SS, TT and FF in
  ``r33: signoff/snoop_filter``).
- LVS traces the metal to the cells' and SRAM macros' pins and extracts no
  device, because the kit has no LVS deck, and at the top it traces to the
  slices' pins without checking inside them (``r33: signoff/snoop_filter``).
- In the top's sign-off run, 7,472 of 48,258 timed endpoints fall under one
  of its 20 timing exceptions, counted by the sign-off's own rules, so the
  setup figure covers the rest. The exception report
  (``r33: exceptions``) finds 374 of the top's 23,983 timed endpoints
  under a path exception in functional mode and 3,193 of 24,113 in shift
  mode, all within the scope written for each exception, and none in the
  slice. It checks the startpoint scope on the worst path to each endpoint
  only, and at SS only.
- The flat run leaves 0.33% of the drivers without parasitics
  (``r33: flat_timing``).
- No test patterns have been generated, and the shift simulation is the
  only check of the chains.

Runs
----

Every run below is a folder of ``r33``, the build of release 2.0.3 made by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone of commit
``e0aafb1``. The build began as a copy of r29's build, so the kit and the
slice's synthesis, whose inputs are unchanged, were taken from there. The
slice's layout and the top's synthesis were made in this build by an
earlier start of the same command at commit ``8ed0794``, which differs from
``e0aafb1`` only in the testbench, and the run at ``e0aafb1`` found them up
to date. That run made the top's layout, both sign-off runs, the own checks
and the hand-off, and its make ended without an error line (the exit
status was not recorded).

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - ``r33: signoff/snoop_filter``
     - the top's whole sign-off run with the slice views, PASS
   * - ``r33: signoff/filter_slice``
     - the slice's whole sign-off run, PASS
   * - ``r33: flat_timing``
     - ``make flat-timing``, SS and FF in functional and shift modes, with the routed netlists and sign-off parasitics of both levels
   * - ``r33: snoop_filter/layout``
     - the top's layout flow, its scan stitching log and the flat clock report (``make top-clock-flat``)
   * - ``r33: snoop_filter/final``
     - the top's final DEF and GDS
   * - ``r33: filter_slice/flow``
     - the slice's layout flow, scan stitching log
   * - ``r33: sim_checks``
     - scan shift simulation of the final netlists of both levels, and the four-state check
   * - ``r33: exceptions``
     - ``make exceptions``, the endpoints that each timing exception takes, both levels and modes at SS
   * - ``r33: handoff``
     - ``make handoff`` on r33's sign-off runs, the views of both levels and their checks, PASS

Pin positions, the outline and the clock-gate counts are read from the
top's final DEF and the final netlists of both levels in these runs.
