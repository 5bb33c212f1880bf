source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl

read_db $build/8_post_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# shift mode
# scan_clk runs every flop, the lite domain through the clock mux, and scan_en is free, so the
# chains' scan-in paths are timed
set ::clock_tree_built 1
read_constraints constraints/nae_tile_shift.sdc
unconstrained_endpoints
estimate_parasitics -placement
report_worst_slack -min -digits 1

# hold repair at both corners, with 20 ps to spare
repair_timing -hold -hold_margin 20

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

write_db $build/8_shift.odb
