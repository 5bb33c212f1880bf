source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)

# fast corner alone
# With both corners loaded, lite_clk takes the slow latency up to its divider at the fast corner
# too, so the global-route stage leaves the paths between clk and lite_clk out of its hold repair.
# In top runs 9 to 11 the ECO rounds then found hold misses at FF on the extracted route: 33
# buffers in the first round (6 ps of margin) and 94 on 90 register inputs in the second (12 ps).
# Hold is repaired here once more, on the global route's estimates, with every path timed.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_FF_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_FF.lib
set signal_layers M2-M7
set clock_layers M4-M7

read_db $build/9_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
file mkdir $build/reports

# global route as in the global-route stage
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 20 -congestion_report_file $build/reports/hold_congestion.rpt
estimate_parasitics -global_routing

# the parasitics come before the constraints, since the port budgets read the clock arrivals
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc
unconstrained_endpoints
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# hold repair with the margin that the second ECO round of top run 11 used
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/hold_congestion_repaired.rpt
estimate_parasitics -global_routing

# reports
report_design_area
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/9_hold.odb
