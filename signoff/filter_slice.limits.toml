# filter_slice: one address-interleaved slice of the I/O die snoop filter, hardened and placed eight times.
kind = "block"
kit = "asap7"

# planned size 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% static drop per rail, shared: 1.0% inside the slice, 2.0% from the top's pins to the slice's pins
ir_drop_pct = 1.0

[power]
# macro power for the drop analysis: 3 mW per 256x64 and 1 mW per 64x28
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# scan shift at 100 MHz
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

# outline at RTL freeze: 132.4 x 105.6 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 14200
