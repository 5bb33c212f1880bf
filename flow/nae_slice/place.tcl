source flow/nae_slice/setup.tcl
source flow/scripts/checks.tcl

read_db $build/4_scan.odb
read_constraints constraints/nae_slice.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

unconstrained_endpoints

global_placement -timing_driven -routability_driven -density 0.60

# scan chains by location
# the flops are split at the median x into chain 0 (west) and chain 1 (east); each chain climbs
# the west half of its area and comes down the east half, in 8 um bands of alternating direction,
# so that both of its ends lie at the pin edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
set band [expr {8 * $dbu}]

set loose {}
set view {}
foreach chain $chains index {0 1} {
  set middle [expr {[llength $chain] / 2}]
  set ordered {}
  foreach part [list [lrange $chain 0 [expr {$middle - 1}]] [lrange $chain $middle end]] way {1 -1} {
    set rows {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend rows [list $inst [expr {$way * $row}] $along]
    }
    set rows [lsort -integer -index 2 $rows]
    lappend ordered {*}[lsort -integer -index 1 $rows]
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    lappend view "$index [incr position] [string map {\\ {}} [$inst getName]]"
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lappend loose [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan chain $index: [llength $ordered] flops"
}

# chain order view: port, position from scan_in, flop
set file [open $build/scan_chains.txt w]
puts $file [join $view \n]
close $file

# remove the tie cells that held scan_out low before stitching
# in the order of their names: sorted as object handles, the nets would come in the order of their
# memory addresses
foreach net [lmap name [lsort -unique [lmap net $loose {$net getName}]] {$block findNet $name}] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

write_db $build/5_place.odb
