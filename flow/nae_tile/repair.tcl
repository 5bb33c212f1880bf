source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl

read_db $build/5_place.odb
read_constraints constraints/nae_tile.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unconstrained_endpoints
estimate_parasitics -placement

# electrical repair
# scan_en and scan_mode stay held, so the resizer leaves their trees unbuilt, because buffering a net
# of 8,600 loads across the tile kept repair_design busy for most of an hour
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

report_worst_slack -max -digits 1
report_tns -digits 1

# setup repair
# the passes are bounded because an open-ended repair ran for over an hour on this top
repair_timing -setup -setup_margin 10 -repair_tns 30 -max_passes 6 -skip_last_gasp

# legalize
# the placement regions have done their work, and the legalizer would treat them as fences and push
# every foreign cell and repair buffer out of the central block
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cell counts and threshold voltages
set block [ord::get_db_block]
set own 0
set slices 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nae_slice"} {
    incr slices
    continue
  }
  incr own
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavours $flavour
  }
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
puts "top instances $own (logic cells $logic), slice instances $slices"
dict for {flavour count} $flavours {
  puts [format "  %-3s %6d  %4.1f%%" ${flavour}VT $count [expr {100.0 * $count / $logic}]]
}
if {[file exists $slice_views/instances.txt]} {
  set per_slice [string trim [read [open $slice_views/instances.txt]]]
  puts "tile instances [expr {$own + $slices * $per_slice}] ($per_slice in each slice)"
}

write_db $build/6_placed.odb

# congestion
# the database is written first, because the global route is only read for its congestion table
global_route -allow_congestion -verbose
