# slew at every output pin of the top at SS, functional mode, on the final layout's extraction
#
#   PORT_DB  final database   PORT_SPEF  its SPEF   TILE_SLICE_VIEWS  the slice's hand-off views
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_SS.lib
read_db $::env(PORT_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
read_spef $::env(PORT_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc

set rows {}
foreach port [get_ports -filter "direction == output" *] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  lappend rows [list [get_full_name $port] $slew]
}
if {[llength $rows] == 0} {
  error "no output port"
}
set rows [lsort -real -decreasing -index 1 $rows]
set slews [lmap row $rows {lindex $row 1}]
set over_150 0
set over_320 0
foreach slew $slews {
  incr over_150 [expr {$slew > 150}]
  incr over_320 [expr {$slew > 320}]
}
puts [format "output pins %d, slew at SS: worst %.1f ps, median %.1f ps, over 150 ps %d, over 320 ps %d" [llength $rows] \
  [lindex $slews 0] [lindex $slews [expr {[llength $slews] / 2}]] $over_150 $over_320]
foreach row [lrange $rows 0 19] {
  puts [format "%-24s %7.1f" {*}$row]
}
