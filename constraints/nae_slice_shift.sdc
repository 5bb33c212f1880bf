source /opt/signoff/sdc.tcl

# clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have only a typical view, so they take a 10% derate instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test inputs
# shift mode: scan_mode disables the SRAMs and scan_en selects the scan input of every flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# the tester's scan clock is slow, so every port gets 60% of its period outside, as in functional mode
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, still clocked by the test clock
set functional [get_ports {rst_n op_code* op_set* op_tag* op_degree* op_row op_weight* fill_data* close_valid close_row drain_select*}]
set_input_delay {*}$outside -max 6000 $functional
set_input_delay {*}$outside -min 0 $functional
set_output_delay {*}$outside -max 6000 [get_ports {drain_data* hit hit_way*}]
set_output_delay {*}$outside -min 0 [get_ports {drain_data* hit hit_way*}]
