source flow/nae_slice/setup.tcl
source flow/scripts/checks.tcl

read_db $build/5_place.odb
read_constraints constraints/nae_slice.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
unconstrained_endpoints
estimate_parasitics -placement

# electrical repair
# the resizer leaves nets under case analysis alone, so scan_en and scan_mode are released
# while the port buffers and the scan enable tree are built, and held again before timing repair
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# threshold flavours
# synthesis maps over a third of the cells to SLVT against a limit of 32%; every SLVT cell
# starts as its LVT twin, and setup repair takes back only those that a path needs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}

# setup repair at the slow corner
repair_timing -setup -setup_margin 10

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/6_placed.odb
