source flow/scripts/kit.tcl
source flow/plan.tcl

set build $::env(BUILD)
set slice_views $::env(TILE_SLICE_VIEWS)
read_liberty -corner slow $slice_views/nae_slice_SS.lib
read_liberty -corner fast $slice_views/nae_slice_FF.lib

# the top routes M1 to M7, and M8 and M9 carry only supply
set signal_layers M2-M7
set clock_layers M4-M7

# M7 strap pairs, shared by the pin placement and the grid
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_offset 2.0

# pins by interface and edge
# pass-through crosses the spine on M4 and M6; the north interfaces sit over slices 1 and 2 on M7,
# between the M7 strap pairs, and reach the spine on M7 over the slices.
# The south interfaces stand at the mouths of the three channels between the south slices, so that
# their wires run straight up the channels to the spine. Over the south slices they had to run along
# the 5 um ring to the central channel, and global route overflowed there (top run 6).
proc place_tile_pins {} {
  global slice_width slice_channel slice_height m7_strap_offset m7_strap_pitch m7_strap_width m7_strap_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set west 1e9
  set east 0
  set spine_bottom 1e9
  set spine_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nae_slice"} {
      continue
    }
    set box [$inst getBBox]
    set index [string range [$inst getName] 7 end]
    set left($index) [expr {double([$box xMin]) / $dbu}]
    set right($index) [expr {double([$box xMax]) / $dbu}]
    if {$index == 1 || $index == 5} {
      set west [expr {min($west, double([$box xMin]) / $dbu)}]
    }
    if {$index == 2 || $index == 6} {
      set east [expr {max($east, double([$box xMax]) / $dbu)}]
    }
    if {$index < 4} {
      set spine_top [expr {max($spine_top, double([$box yMin]) / $dbu)}]
    } else {
      set spine_bottom [expr {min($spine_bottom, double([$box yMax]) / $dbu)}]
    }
  }
  set spine_bottom [expr {max(0, $spine_bottom)}]
  set middle [expr {$die_width / 2.0}]
  set fmt "%.2f-%.2f"
  # constraints of an earlier call are kept in the database
  foreach bterm [$block getBTerms] {
    $bterm resetConstraintRegion
  }

  # south: the AXI4-Lite slave at the channel between slices 4 and 5; clock, resets, lite phase,
  # scan, result control and the low half of the result data at the central channel; the high half
  # of the result data at the channel between slices 6 and 7
  set result_data [lsort -dictionary [lmap port [get_ports res_data*] {get_full_name $port}]]
  set south_low [lmap port [get_ports {clk rst_n lite_rst_n lite_phase scan_* res_valid res_ready res_last res_dest*}] {
    get_full_name $port
  }]
  place_channel_pins [lmap port [get_ports s_axil_*] {get_full_name $port}] \
    [expr {($right(4) + $left(5)) / 2.0}] $slice_channel
  place_channel_pins [concat $south_low [lrange $result_data 0 127]] \
    [expr {($right(5) + $left(6)) / 2.0}] $slice_channel clk
  place_channel_pins [lrange $result_data 128 end] \
    [expr {($right(6) + $left(7)) / 2.0}] $slice_channel

  set_io_pin_constraint -region left:[format $fmt [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]] -pin_names {pt_in_*}
  set_io_pin_constraint -region right:[format $fmt [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]] -pin_names {pt_out_*}

  set read_data [lsort -dictionary [lmap port [get_ports m_axi_rdata*] {get_full_name $port}]]
  set_io_pin_constraint -region top:[format $fmt $west [expr {$middle - 30}]] \
    -pin_names [concat [lrange $read_data 0 127] m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready]
  set_io_pin_constraint -region top:[format $fmt [expr {$middle - 30}] [expr {$middle + 30}]] -pin_names {edge_* m_axi_ar*}
  set_io_pin_constraint -region top:[format $fmt [expr {$middle + 30}] $east] -pin_names [lrange $read_data 128 end]

  set excluded {}
  for {set x $m7_strap_offset} {$x < $die_width} {set x [expr {$x + $m7_strap_pitch}]} {
    set pair [format $fmt [expr {$x - 0.3}] [expr {$x + 2 * $m7_strap_width + $m7_strap_spacing + 0.3}]]
    lappend excluded -exclude top:$pair
  }
  # the south edge is left to the channel pins, which are fixed
  lappend excluded -exclude bottom:[format $fmt 0 $die_width]
  place_pins -hor_layers {M4 M6} -ver_layers M7 {*}$excluded
}

# south pins of one channel: slots on every M7 track and every second M5 track that no supply strap
# of the same layer blocks, nearest the channel's centre first; the pins are sorted by the mean x of
# the cells on their nets (their name before placement) and take the slots from west to east.
# The clock port's wire takes the tree's rule of double spacing, so no pin of its layer may stand
# within its width and twice the layer's spacing: in top run 17 clk sat on M7 between res_valid and
# res_dest[25] on the next tracks, and the route ended with two M7 spacing violations there.
proc place_channel_pins {names center width {clocks {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set slots {}
  foreach {layer_name step} {M5 2 M7 1} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set half_width [expr {[$layer getWidth] / 2}]
    set clearance [expr {$half_width + [$layer getSpacing]}]
    set blocked {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire yMin] < 10 * $dbu} {
            lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
          }
        }
      }
    }
    set low [expr {round(($center - $width) * $dbu)}]
    set high [expr {round(($center + $width) * $dbu)}]
    set index 0
    foreach x [$grid getGridX] {
      if {$x < $low || $x > $high} {
        continue
      }
      if {[incr index] % $step} {
        continue
      }
      set free 1
      foreach range $blocked {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $x $layer_name [expr {abs($x - $center * $dbu)}]]
      }
    }
  }
  set needed [expr {[llength $names] + 2 * [llength $clocks]}]
  if {[llength $slots] < $needed} {
    error "channel at [format %.1f $center] um: [llength $slots] pin slots for [llength $names] pins"
  }
  set slots [lsort -integer -index 0 [lrange [lsort -real -index 2 $slots] 0 [expr {$needed - 1}]]]

  set keyed {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set sum 0.0
    set count 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isPlaced]} {
          lassign [$iterm getAvgXY] found x y
          set sum [expr {$sum + $x}]
          incr count
        }
      }
    }
    lappend keyed [list $name [expr {$count ? $sum / $count : 0.0}]]
  }
  set keyed [lsort -real -index 1 [lsort -dictionary -index 0 $keyed]]

  # slots in x order; a clock port takes the first slot clear of the last pin of its layer and
  # leaves the next slots of its layer within the clearance empty
  set taken {}
  set last [dict create]
  set clear_until [dict create]
  set index 0
  foreach entry $keyed {
    set is_clock [expr {[lsearch -exact $clocks [lindex $entry 0]] >= 0}]
    while 1 {
      if {$index >= [llength $slots]} {
        error "channel at [format %.1f $center] um: no pin slot left for [lindex $entry 0]"
      }
      lassign [lindex $slots $index] x layer_name
      incr index
      set layer [$tech findLayer $layer_name]
      set clearance [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
      if {[dict exists $clear_until $layer_name] && $x < [dict get $clear_until $layer_name]} {
        continue
      }
      if {$is_clock && [dict exists $last $layer_name] && $x - [dict get $last $layer_name] < $clearance} {
        continue
      }
      break
    }
    dict set last $layer_name $x
    if {$is_clock} {
      dict set clear_until $layer_name [expr {$x + $clearance}]
    }
    lappend taken [list [lindex $entry 0] $x $layer_name]
  }

  foreach placed $taken {
    lassign $placed name x layer_name
    set layer [$tech findLayer $layer_name]
    set pin_width [expr {double([$layer getWidth]) / $dbu}]
    set pin_height [expr {ceil([$layer getArea] / $pin_width * 1000.0) / 1000.0}]
    place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_width $pin_height] \
      -location [list [expr {double($x) / $dbu}] [expr {$pin_height / 2.0}]] -force_to_die_boundary
  }
  puts [format "south pins at x %.1f um: %d pins, %.1f to %.1f um" $center [llength $names] \
    [expr {double([lindex $taken 0 1]) / $dbu}] [expr {double([lindex $taken end 1]) / $dbu}]]
  foreach placed $taken {
    if {[lsearch -exact $clocks [lindex $placed 0]] >= 0} {
      puts [format "clock pin %s on %s at x %.3f um, no pin of its layer within %.3f um" [lindex $placed 0] \
        [lindex $placed 2] [expr {double([lindex $placed 1]) / $dbu}] \
        [expr {double([[$tech findLayer [lindex $placed 2]] getWidth] + 2 * [[$tech findLayer [lindex $placed 2]] getSpacing]) / $dbu}]]
    }
  }
}
