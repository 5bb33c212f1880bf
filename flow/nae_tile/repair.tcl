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
# the outputs get a stronger buffer than the inputs: in top run 11 a BUFx2 took 127 ps at SS into the
# 10 fF port load on the worst result output
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_R

# constant outputs
# Synthesis drives the seven low read address bits from one tie cell, and the BRESP and RRESP low
# bits from another, through a buffer each. In top run 11 the tie sat in the spine and the buffers
# drove up to 160 um of wire to the pins, with 411 ps of slew at SS at the port. Each such port
# keeps its last buffer, which moves beside the pin with a tie cell of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set constant_ports 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set port_buffer [[$net getFirstOutput] getInst]
  set tie ""
  set inst $port_buffer
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set tie $inst
      break
    }
  }
  if {$tie eq "" || $port_buffer eq $tie} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $row_height)}]
  set port_tie [odb::dbInst_create $block [$tie getMaster] tie_[string map {[ _ ] {}} [$bterm getName]]]
  set tie_net [odb::dbNet_create $block [$port_tie getName]_net]
  foreach pin [$port_tie getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $tie_net
    }
  }
  set input [$port_buffer findITerm A]
  $input disconnect
  $input connect $tie_net
  $port_tie setLocation $x $y
  $port_tie setPlacementStatus PLACED
  $port_buffer setLocation $x [expr {$y + ($y > [$core yMin] ? -$row_height : $row_height)}]
  incr constant_ports
  puts "constant output [$bterm getName]: [$port_buffer getName] and [$port_tie getName] beside the pin"
}

# buffers and tie cells left without loads
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      continue
    }
    set loads 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output_net [$pin getNet]
        incr loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      puts "removed $master [$inst getName] without loads"
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output_net [$pin getNet]
          $pin disconnect
          odb::dbNet_destroy $output_net
        }
      }
      odb::dbInst_destroy $inst
      set again 1
    }
  }
}
puts "constant outputs with their own tie cell: $constant_ports"
if {$constant_ports == 0} {
  error "no constant output found"
}

# slew and wire length as at global route (flow/nae_tile/grt.tcl), so that long nets get their
# repeaters before the clock tree and the global route
repair_design -slew_margin 45 -cap_margin 20 -max_wire_length 100

report_worst_slack -max -digits 1
report_tns -digits 1

# setup repair
# the passes are bounded because an open-ended repair ran for over an hour on this top
repair_timing -setup -setup_margin 10 -repair_tns 30 -max_passes 6 -skip_last_gasp

# output registers toward their pins
# In top run 11 the result registers stood in the spine, about 170 um north and 60 um west of their
# pins, and the worst result output kept 29 ps at SS while its register's own input kept 196 ps. The
# port path cost about 2.4 ps a micron there. A register that feeds an output pin through buffers
# and inverters alone, more than 100 um away, moves toward its pin (along x first, never onto a
# slice) by half the difference of the two slacks at 2.4 ps a micron, at most 60 um, and the cells
# between it and the port buffer are spread evenly between the two.
set ps_per_um 2.4
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nae_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moves {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set chain {}
  set register ""
  set inst [[$net getFirstOutput] getInst]
  while {[llength $chain] < 12} {
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
  }
  if {$register eq "" || [llength $chain] == 0} {
    continue
  }
  # the register's output may feed the next scan input besides the chain, nothing else
  set shared 0
  foreach pin [[[$register findITerm QN] getNet] getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI" && [lsearch -exact $chain [$pin getInst]] < 0} {
      set shared 1
    }
  }
  foreach cell [lrange $chain 1 end] {
    if {[llength [[[$cell findITerm Y] getNet] getITerms]] > 2} {
      set shared 1
    }
  }
  if {$shared} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$register getLocation] x y
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  if {$distance < 100 * $dbu} {
    continue
  }
  set port_slack [get_property [get_ports [$bterm getName]] slack_max]
  set input_slack [get_property [get_pins [$register getName]/D] slack_max]
  set step [expr {min(($input_slack - $port_slack) / (2 * $ps_per_um), 60.0, $distance / double($dbu) - 20)}]
  if {$step < 5} {
    continue
  }
  set step [expr {round($step * $dbu)}]
  set along_x [expr {min(abs($pin_x - $x), $step)}]
  set new_x [expr {$x + ($pin_x > $x ? $along_x : -$along_x)}]
  set along_y [expr {min(abs($pin_y - $y), $step - $along_x)}]
  set new_y [expr {$y + ($pin_y > $y ? $along_y : -$along_y)}]
  foreach box $slice_boxes {
    lassign $box x_min y_min x_max y_max
    if {$new_x > $x_min && $new_x < $x_max && $new_y > $y_min && $new_y < $y_max} {
      set new_y [expr {$y < $y_min ? $y_min - 2 * $dbu : $y_max + 2 * $dbu}]
    }
  }
  lappend moves [list $bterm $register $chain $new_x $new_y $port_slack $input_slack]
}
foreach move $moves {
  lassign $move bterm register chain new_x new_y port_slack input_slack
  lassign [$register getLocation] x y
  $register setLocation $new_x $new_y
  lassign [[lindex $chain 0] getLocation] end_x end_y
  set cells [lreverse [lrange $chain 1 end]]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1)}]
    [lindex $cells $index] setLocation [expr {round($new_x + ($end_x - $new_x) * $share)}] \
      [expr {round($new_y + ($end_y - $new_y) * $share)}]
  }
  puts [format "output register %s moved %.1f um toward %s (port %.1f ps, input %.1f ps)" [$register getName] \
    [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] [$bterm getName] $port_slack $input_slack]
}
puts "output registers moved toward their pins: [llength $moves]"
estimate_parasitics -placement
foreach move $moves {
  lassign $move bterm register
  puts [format "after the move: %s port %.1f ps, input %.1f ps" [$bterm getName] \
    [get_property [get_ports [$bterm getName]] slack_max] [get_property [get_pins [$register getName]/D] slack_max]]
}
repair_design -slew_margin 45 -cap_margin 20 -max_wire_length 100
report_worst_slack -max -digits 1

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
