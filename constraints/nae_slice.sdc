source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have only a typical view, so they take a 10% derate instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test inputs
# functional mode: the top holds scan_mode and scan_en low, which enables the SRAMs and the flop D inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every input is registered at the pins and every output comes from a register, so the outside
# (broadcast registers beside the slice, collection registers in the spine) gets 750 ps of the period
set outside [at_mean_arrival clk]

# operation port
set operation [get_ports {op_code* op_set* op_tag* op_degree* op_row op_weight* fill_data*}]
set_input_delay {*}$outside -max 750 $operation
set_input_delay {*}$outside -min 0 $operation

# drain port
set drain_control [get_ports {close_valid close_row drain_select*}]
set_input_delay {*}$outside -max 750 $drain_control
set_input_delay {*}$outside -min 0 $drain_control
set_output_delay {*}$outside -max 750 [get_ports drain_data*]
set_output_delay {*}$outside -min 0 [get_ports drain_data*]

# lookup result
set_output_delay {*}$outside -max 750 [get_ports {hit hit_way*}]
set_output_delay {*}$outside -min 0 [get_ports {hit hit_way*}]

# reset and test
set control [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 750 $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
