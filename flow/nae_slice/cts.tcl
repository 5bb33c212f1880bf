source flow/nae_slice/setup.tcl
source flow/scripts/checks.tcl

read_db $build/6_placed.odb
read_constraints constraints/nae_slice.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $::env(DONT_USE)

# the platform's clock wire is 51 ohm/um, while the trunks run on M5 at 19
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# the tree builder would give the six macros a branch of their own, balanced apart from the
# flops, so they are taken off the clock net here and hung on the register tree afterwards
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on the clock net"
    }
    $pin disconnect
    lappend srams $inst
  }
}

# register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# lone flops on trunk nets
# the builder can leave a flop on a trunk net whose buffer stands far off (s1_set[4] was 72 um
# from its driver), and that clock pin then breaks the slew limit. Each flop on a net that also
# drives tree buffers is moved to the nearest leaf below the same clock gate, or below none.
proc clock_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc pin_distance {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set heads [dict create [$clock_net getName] [$clock_net getName]]
set leaves [dict create]
set lone {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set head [dict get $heads [$net getName]]
  set flops {}
  set buffers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict set heads [$output getName] $head
        lappend pending $output
        incr buffers
      }
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        dict set heads [$output getName] [$output getName]
        lappend pending $output
      }
    } elseif {[[$pin getMTerm] getName] eq "CLK"} {
      lappend flops $pin
    }
  }
  if {$buffers == 0 && [llength $flops]} {
    dict lappend leaves $head $net
  } elseif {$buffers > 0} {
    foreach pin $flops {
      lappend lone [list $pin $net $head]
    }
  }
}

set moved 0
foreach entry $lone {
  lassign $entry pin net head
  set driver [clock_driver $net]
  if {$driver eq "" || ![dict exists $leaves $head]} {
    continue
  }
  set distance [pin_distance $pin $driver]
  set nearest ""
  foreach leaf [dict get $leaves $head] {
    set leaf_driver [clock_driver $leaf]
    if {$leaf_driver ne "" && [pin_distance $pin $leaf_driver] < $distance} {
      set distance [pin_distance $pin $leaf_driver]
      set nearest $leaf
    }
  }
  set name [[$pin getInst] getName]
  if {$nearest eq ""} {
    puts "$name stays on [$net getName], no leaf of its branch is nearer"
    continue
  }
  puts [format "%s moved from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
    [expr {[pin_distance $pin $driver] / double($dbu)}] [$nearest getName] [expr {$distance / double($dbu)}]]
  $pin disconnect
  $pin connect $nearest
  incr moved
}
puts "lone flops on trunk nets: [llength $lone], moved to a leaf: $moved"

# top of the register tree
# a leaf is a buffered net below clk that reaches flops without passing a clock gate
set feeds {}
set depths [dict create [$clock_net getName] 0]
set shallowest ""
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set depth [dict get $depths [$net getName]]
  set flops 0
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {[$pin isOutputSignal]} {
      continue
    } elseif {[string match SDFH* $master]} {
      incr flops
    } elseif {[string match BUF* $master]} {
      set output [[[$pin getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        dict set feeds [$output getName] $net
        dict set depths [$output getName] [expr {$depth + 1}]
      }
    }
  }
  if {$flops > 0 && [dict exists $feeds [$net getName]]} {
    set parent [dict get $feeds [$net getName]]
    if {$shallowest eq "" || [dict get $depths [$parent getName]] < [dict get $depths [$shallowest getName]]} {
      set shallowest $parent
    }
  }
}
set root $shallowest
while {[dict get $feeds [$root getName]] ne $clock_net} {
  set root [dict get $feeds [$root getName]]
}
puts "SRAM branches fed from [$root getName]"

# SRAM clock buffers
# the macros that face one pin channel share a BUFx12 in that channel, fed from the first buffer
# of the register tree, so that they are clocked about 50 ps before the mean of the flops. Fed
# from lower in the tree, the long branch clocked them after the flops that write them, and the
# 50 ps hold of their pins took three buffers each.
set pins {}
foreach inst $srams {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pins [list $inst $x $y]
}
set groups {}
set group {}
foreach pin [lsort -integer -index 1 $pins] {
  if {[llength $group] && [lindex $pin 1] - [lindex $group end 1] > 15 * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $pin
}
lappend groups $group

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach group $groups index [lsearch -all $groups *] {
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $output
  foreach pin $group {
    [[lindex $pin 0] findITerm clk] connect $output
  }
  puts "sram_clock_buffer_$index drives [join [lmap pin $group {[lindex $pin 0] getName}]]"
}
global_connect

# legalize the tree buffers
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_clock_latency -digits 1
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "flop clock arrival, slow corner: mean %.1f, least %.1f, most %.1f" \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach inst $srams {
  puts [format "%s/clk arrival %.1f" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/7_cts.odb
