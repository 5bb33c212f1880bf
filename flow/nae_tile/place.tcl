source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/netlist.tcl

read_db $build/4_scan.odb
read_constraints constraints/nae_tile.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unconstrained_endpoints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {$die_width / 2.0}]

# spine and slice columns from the placed slices
set spine_bottom 0
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nae_slice"} {
    continue
  }
  set box [$inst getBBox]
  set index [string range [$inst getName] 7 end]
  set column_middle($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column_left($index) [expr {double([$box xMin]) / $dbu}]
  set column_right($index) [expr {double([$box xMax]) / $dbu}]
  if {$index < 4} {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  } else {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set band 12.0

# regions
# each holds the cells given to it; other cells and later buffers may also use its area
# instance names keep the escapes of the netlist (gen_fill\[0\]), which are dropped before matching
proc cells_matching {patterns {sequential_only 0}} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {!$sequential_only || [[$inst getMaster] isSequential]} {
          lappend found $inst
        }
        break
      }
    }
  }
  return $found
}
proc region {name x0 y0 x1 y1 insts} {
  global block dbu
  if {![llength $insts]} {
    error "region $name has no cell"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-14s %6d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] $x0 $y0 $x1 $y1]
}

# pass-through stages at one and two thirds of the spine
set third [expr {$die_width / 3.0}]
region pass_first [expr {$third - 5}] [expr {$spine_bottom + $band + 1}] [expr {$third + 5}] [expr {$spine_top - $band - 1}] \
  [cells_matching {u_pass_through/first_* u_pass_through/u_first_gate/*}]
region pass_second [expr {2 * $third - 5}] [expr {$spine_bottom + $band + 1}] [expr {2 * $third + 5}] [expr {$spine_top - $band - 1}] \
  [cells_matching {u_pass_through/pt_out_* u_pass_through/u_second_gate/*}]

# miss side and intake under the north ports, serializer registers under the south ports
# the serializer keeps only its registers here, in a strip 12 um high, and the miss side takes the rest
set split [expr {$spine_bottom + $band + 13}]
region center_north [expr {$middle - 93}] $split [expr {$middle + 93}] [expr {$spine_top - $band - 1}] \
  [cells_matching {u_edge_intake/* u_miss_side/u_slot_arbiter/* u_miss_side/u_miss_status/* u_miss_side/u_park_buffer/*
    u_miss_side/u_read_master/* u_miss_side/u_init_control/* u_broadcast/central_*}]
region center_south [expr {$middle - 93}] [expr {$spine_bottom + $band + 1}] [expr {$middle + 93}] $split \
  [cells_matching u_serializer/* 1]

# AXI4-Lite slave, register file and lite resets in the spine above their pins
# at the channel between slices 4 and 5. Left free, the placer pulled about 2,000 of their cells
# into the 5 um ring and the channel mouth, and global route overflowed there (top run 7).
set lite_channel [expr {($column_right(4) + $column_left(5)) / 2.0}]
region lite [expr {$lite_channel - 25}] [expr {$spine_bottom + $band + 1}] [expr {$lite_channel + 25}] \
  [expr {$spine_top - $band - 1}] \
  [cells_matching {u_lite_slave/* u_registers/* u_lite_reset_sync/* u_core_lite_reset_sync/* u_core_lite_reset_step/*}]

# fill buffer part of each slice beside it, and the column's broadcast register beside the north slice
foreach inst [cells_matching u_broadcast/g_column*] {
  if {[regexp {^u_broadcast/g_column\\?\[(\d)\\?\]} [$inst getName] -> column]} {
    lappend column_cells($column) $inst
  }
}
# the first gates on each slice's drain port stand beside it too, so that only the or-ed result
# collection, and not all eight drain ports, runs along the spine to the serializer
proc drain_gates {slice} {
  global block
  set gates {}
  foreach iterm [[$block findInst u_slice$slice] getITerms] {
    if {![string match drain_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [drained_slices $inst] eq "u_slice$slice"} {
        lappend gates $inst
      }
    }
  }
  # sorted by name: a list of object handles sorts by memory address
  set names [lsort -unique [lmap inst $gates {$inst getName}]]
  return [lmap name $names {$block findInst $name}]
}
# synthesis pairs some terms of different slices in one gate, and such a gate is left free
proc drained_slices {inst} {
  set slices {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "nae_slice"} {
        lappend slices [[$driver getInst] getName]
      }
    }
  }
  return [lsort -unique $slices]
}
for {set slice 0} {$slice < 8} {incr slice} {
  set x0 [expr {$column_middle($slice) - 30}]
  set x1 [expr {$column_middle($slice) + 30}]
  set cells [cells_matching [list "u_miss_side/gen_fill\\\[$slice\\\].u_fill_buffer/*"]]
  lappend cells {*}[drain_gates $slice]
  if {$slice < 4} {
    if {[info exists column_cells($slice)]} {
      lappend cells {*}$column_cells($slice)
    } else {
      puts "broadcast column $slice has no register of its own"
    }
    region slice$slice $x0 [expr {$spine_top - $band}] $x1 [expr {$spine_top - 1}] $cells
  } else {
    region slice$slice $x0 [expr {$spine_bottom + 1}] $x1 [expr {$spine_bottom + $band}] $cells
  }
}

# placement
# a first pass without the ports lets the pins follow their cells
# the second pass is not timing driven: its virtual repair took over eight minutes a call on this netlist
global_placement -skip_io -density 0.60
place_tile_pins
global_placement -routability_driven -density 0.60

# core reset synchronizer at the centre of the spine
# its output resets every register of the top and gates m_axi_arvalid and m_axi_rready at the north
# edge. Placed by its port on the south edge, it was clocked 128 ps after the mean of the top's flops
# and the two outputs missed their budget by 70 ps (top run 6). The asynchronous input keeps its
# bound of one cycle from the port. The cells are legalized in the next stage.
set reset_cells [cells_matching u_core_reset_sync/*]
foreach inst $reset_cells {
  $inst setLocation [expr {round($middle * $dbu)}] [expr {round($spine_middle * $dbu)}]
}
puts [format "core reset synchronizer: %d cells moved to %.1f %.1f" [llength $reset_cells] $middle $spine_middle]

# scan chains of the top's own flops
# the flops are split by x into four chains, ports 16 to 19. Each chain climbs the west half of
# its part and comes down the east half, in 8 um bands of alternating direction.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set quarter [expr {([llength $flops] + 3) / 4}]
set scan_band [expr {8 * $dbu}]
set loose {}
set view {}
for {set chain 0} {$chain < 4} {incr chain} {
  set part [lrange $flops [expr {$chain * $quarter}] [expr {($chain + 1) * $quarter - 1}]]
  set half [expr {[llength $part] / 2}]
  set ordered {}
  foreach side [list [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]] way {1 -1} {
    set rows {}
    foreach flop $side {
      lassign $flop inst x y
      set row [expr {$y / $scan_band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend rows [list $inst [expr {$way * $row}] $along]
    }
    set rows [lsort -integer -index 2 $rows]
    lappend ordered {*}[lsort -integer -index 1 $rows]
  }
  set port [expr {16 + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    lappend view "$port [incr position] [string map {\\ {}} [$inst getName]]"
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  lappend loose [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan chain $port: [llength $ordered] flops"
}

# chain order view: port, position from scan_in, flop
set file [open $build/scan_chains.txt w]
puts $file [join $view \n]
close $file

# in the order of their names: sorted as object handles, the nets came in the order of their memory
# addresses, which differs from one run to the next, and the removal order then changed the
# database that the placer wrote
remove_dead_drivers [lmap name [lsort -unique [lmap net $loose {$net getName}]] {$block findNet $name}]

# spine cut
# west-east nets inside the spine that cross the channels between slice columns, against its M4 and M6
# tracks; the middle channel also cuts through the central block
proc crossing {cut_um} {
  global block dbu spine_bottom spine_top
  set cut [expr {round($cut_um * $dbu)}]
  set low [expr {round($spine_bottom * $dbu)}]
  set high [expr {round($spine_top * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sides {}
    set inside 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      dict set sides [expr {$x < $cut}] 1
      if {$y >= $low && $y <= $high} {
        set inside 1
      }
    }
    foreach bterm [$net getBTerms] {
      dict set sides [expr {[[$bterm getBBox] xMin] < $cut}] 1
    }
    if {[dict size $sides] == 2 && $inside} {
      incr count
    }
  }
  return $count
}
set tracks [expr {int(($spine_top - $spine_bottom) * (1.0 / 0.048 + 1.0 / 0.064))}]
foreach channel {1 2 3} {
  set cut [expr {($column_right([expr {$channel - 1}]) + $column_left($channel)) / 2.0}]
  set count [crossing $cut]
  puts [format "spine cut in channel %d (x %.1f um): %d nets, %d M4 and M6 tracks (%.0f%%)" \
    $channel $cut $count $tracks [expr {100.0 * $count / $tracks}]]
}

report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/5_place.odb
