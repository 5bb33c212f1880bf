# usage: DATABASE=build/nae_tile/6_placed.odb openroad -exit -no_init scripts/check_tile_floorplan.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
check [expr {$aspect >= 1.35 && $aspect <= 1.65}] [format "outline %.1f x %.1f um, aspect %.2f (about 3:2)" $width $height $aspect]

# slices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nae_slice"} {
    set slice([$inst getName]) $inst
  }
}
check [expr {[array size slice] == 8}] "[array size slice] nae_slice instances"
for {set index 0} {$index < 8} {incr index} {
  if {![info exists slice(u_slice$index)]} {
    check 0 "u_slice$index is missing"
    continue
  }
  set inst $slice(u_slice$index)
  set box [$inst getBBox]
  set x($index) [$box xMin]
  set y($index) [$box yMin]
  set right($index) [$box xMax]
  set top($index) [$box yMax]
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  check [expr {[$inst getOrient] eq $wanted}] "u_slice$index orientation [$inst getOrient], wanted $wanted"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "u_slice$index is fixed ([$inst getPlacementStatus])"
}

if {[array size x] == 8} {
  for {set column 0} {$column < 4} {incr column} {
    set south [expr {$column + 4}]
    check [expr {$y($column) == $y(0) && $y($south) == $y(4)}] "column $column: slices $column and $south in their rows"
    check [expr {$x($column) == $x($south)}] "column $column: slices $column and $south stacked"
    check [expr {$y($column) > $top($south)}] "column $column: slice $column north of slice $south"
  }
  for {set column 1} {$column < 4} {incr column} {
    foreach index [list $column [expr {$column + 4}]] {
      set channel [um [expr {$x($index) - $right([expr {$index - 1}])}]]
      check [expr {$channel > 0 && $channel <= 12.0}] [format "channel west of u_slice%d %.2f um (at most 12)" $index $channel]
    }
  }
  set spine_bottom [um $top(4)]
  set spine_top [um $y(0)]
  puts [format "spine %.2f to %.2f um" $spine_bottom $spine_top]
}

# rows keep 1 um or more away from every slice, so that no standard cell is placed in the keep-out
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach name [array names slice] {
    set outline [$slice($name) getBBox]
    set halo $dbu
    if {[$box xMax] > [$outline xMin] - $halo && [$box xMin] < [$outline xMax] + $halo &&
        [$box yMax] > [$outline yMin] - $halo && [$box yMin] < [$outline yMax] + $halo} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders rows within 1 um of a slice"

# pin sides by interface
set sides {
  pt_in_* west pt_out_* east
  edge_* north m_axi_* north
  res_* south s_axil_* south
  clk south rst_n south lite_rst_n south lite_phase south scan_* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [$bterm getBBox]
  set found ""
  if {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  } elseif {[$box yMin] <= [$die yMin]} {
    set found south
  }
  if {$found ne $wanted} {
    lappend misplaced "$name ($found, wanted $wanted)"
  } elseif {$found in {west east} && [info exists spine_bottom] &&
            ([um [$box yMin]] < $spine_bottom || [um [$box yMax]] > $spine_top)} {
    lappend misplaced "$name (outside the spine)"
  }
  incr counted
}
check [expr {![llength $misplaced]}] "$counted signal pins on their interface's edge [lrange $misplaced 0 4]"

# layers
# signal pins and special wiring stay on M1 to M7, and M8 and M9 carry only the supply
set high_signals {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {!$supply && $layer in {M8 M9 Pad}} {
          lappend high_signals "[$bterm getName] pin on $layer"
        }
      }
    }
  }
  if {$supply} {
    continue
  }
  foreach swire [$net getSWires] {
    lappend high_signals "[$net getName] has special wiring"
  }
}
check [expr {![llength $high_signals]}] "signals on M1 to M7 only [lrange $high_signals 0 4]"

set setup [read [open flow/nae_tile/setup.tcl]]
check [regexp {set signal_layers M\d-M7\M} $setup] "flow routes signals up to M7"
check [regexp {set clock_layers M\d-M7\M} $setup] "flow routes clocks up to M7"
set supply_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        incr supply_high
      }
    }
  }
}
check [expr {$supply_high > 0}] "$supply_high supply shapes on M9"

# pass-through stages at one and two thirds of the spine
foreach {stage pattern share} {first u_pass_through/first_data* 1 second u_pass_through/pt_out_data* 2} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  if {$count == 0} {
    check 0 "no placed flop of the $stage pass-through stage"
    continue
  }
  set mean [expr {$sum / $count}]
  set target [expr {$width * $share / 3.0}]
  check [expr {abs($mean - $target) <= 15.0}] [format "%s pass-through stage at %.1f um (target %.1f)" $stage $mean $target]
}

if {$failures} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
