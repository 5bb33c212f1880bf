# nae_slice: the partition of the NAE tile, placed eight times.
kind = "block"
kit = "asap7"
# planned size 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power,
# of which a slice (its pins to its cells) takes 0.6%
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full access rate, from the specification
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram_256x64 = 0.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# outline fixed at RTL freeze: 130.848 x 145.26 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 18990
max = 19010
