source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# AXI4-Lite clock
set lite_clock_pin [get_pins u_clock_mux/u_mux/Y]
# created at the clock mux output, because a clock on the divider flop's own output crashes the tree builder
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 $lite_clock_pin

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_mode low selects the divided clock and the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the flops' D inputs, and the shift mode times the scan paths
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# edge stream
set_input_delay {*}$core -max 560 [get_ports {edge_valid edge_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {edge_valid edge_data[*]}]
set_output_delay {*}$core -max 500 [get_ports edge_ready]
set_output_delay {*}$core -min 0 [get_ports edge_ready]

# AXI4 read
set_input_delay {*}$core -max 625 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 625 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# result stream
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" res_*]

# pass-through
set_input_delay {*}$core -max 500 [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_valid pt_in_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_valid pt_out_data[*]}]

# AXI4-Lite
set_input_delay {*}$lite -max 1250 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$lite -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$lite -max 1250 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$lite -min 0 [get_ports -filter "direction == output" s_axil_*]

# lite phase
# lite_phase comes from one register of the chip's clock generator and fans out to all tiles, so it gets half a cycle outside
set_input_delay {*}$core -max 625 [get_ports lite_phase]
set_input_delay {*}$core -min 0 [get_ports lite_phase]

# scan ports
# scan_in and scan_out carry no data in this mode, since scan_en is held low; 250 ps outside keeps the
# stitched chains constrained and leaves the rest of the cycle for the wire from the south edge to the
# north slices (with half a cycle outside, scan_in[6] to u_slice3 missed by 141 ps in top run 6)
set_input_delay {*}$core -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$lite 0 [get_ports lite_rst_n]
# both resets are asynchronous at the pins and reach only the synchronizers' asynchronous clears, bounded
# to one core cycle; the AXI4-Lite slave reads the core reset only after two more register stages on
# lite_clk, and so in step with that clock (the path from rst_n through the clear to the first stage's
# input falls under this bound as well)
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# no hold check, because the synchronizers take a release at any phase
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
