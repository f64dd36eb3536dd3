# snoop_filter: the I/O die's coherent I/O snoop filter, the top level over eight hardened slices.
kind = "block"
kit = "asap7"

# planned size 17,000 cells of top logic; the ceiling is twice that
cells = 34000

[limits]
# 3% static drop per rail, shared: 2.0% from the top's pins to each slice's pins, 1.0% inside the slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# one core clock period bounds each register-port crossing and asynchronous input
max_delay_ns = 1.176

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# core clock, 850 MHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# register port clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# root-complex request and completion ports, south edge
[[timing.port]]
name = "rc*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# fabric inbound, snoop and memory-request channels, north edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# I/O cache back-invalidate and done ports, east edge
[[timing.port]]
name = "ioc_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port, west edge, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port: drive and load at the boundary; scan ports, and every port in shift mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# lookups sustained by the eight slices with interleaved addresses
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

# cycles from an accepted request to its snoop or memory request, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 11

# lookups sustained with every root port on consecutive lines over all eight slices
[[goal]]
figure = "bench_lookups_per_cycle_all_slices"
min = 4.0

# outline at RTL freeze: 567.7 x 272.2 um from the slices' 52% utilization, two rows of four and the band
[[goal]]
figure = "die_area_um2"
max = 157000
