source flow/nae_slice/setup.tcl
source flow/scripts/checks.tcl

read_db $build/7_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# port budgets from the built tree
# the SDC now counts every port delay from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/nae_slice.sdc
unconstrained_endpoints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# setup repair at the slow corner
repair_timing -setup -setup_margin 10

# hold repair at both corners
# scan_en and scan_mode are released, so that the shift paths (flop output straight into the
# next scan input) are repaired too. The 10 ps of hold margin covers the block's hold at the
# top. The setup margin keeps hold buffers off input stems that also feed the clock gate
# enables, which are clocked about 130 ps before the flops.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10 -setup_margin 30
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
set block [ord::get_db_block]
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]
if {$slvt > 32.0} {
  error "SLVT share above 32%"
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/8_post_cts.odb
