# nae_tile: the top of the NAE tile, with eight nae_slice partitions.
kind = "block"
kit = "asap7"
# planned size of the top's own logic 17,000 cells; the ceiling is twice that
cells = 34000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power,
# of which the top (bumps to the slices' pins) takes 1.8%
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# bound on the asynchronous reset inputs
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# peak workload: one hit edge per cycle
[[goal]]
figure = "bench_hit_edges_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 569.7 x 382.32 um
[[goal]]
figure = "die_area_um2"
min = 217700
max = 217900
