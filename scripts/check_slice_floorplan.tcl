# openroad -exit scripts/check_slice_floorplan.tcl, with BUILD set to the slice build folder;
# CHECK_DB names the placed database (default BUILD/5_place.odb)
source flow/plan.tcl

set build $::env(BUILD)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# start utilization, from the floorplan before taps are counted
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {abs($utilization - 52.0) > 1.0} {
  fail [format "start utilization %.1f%%, not 52%% within 1 point" $utilization]
} else {
  pass [format "start utilization %.1f%%" $utilization]
}
odb::dbDatabase_destroy $floorplan

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
if {abs([microns [$die dx]] - $slice_width) > 0.001 || abs([microns [$die dy]] - $slice_height) > 0.001} {
  fail "die is [microns [$die dx]] by [microns [$die dy]] um, plan says $slice_width by $slice_height"
} else {
  pass "die $slice_width by $slice_height um"
}

# macros: upright, inside the core, not overlapping, the data banks in two facing pairs and the
# tag macros in one column against a side edge, each group reaching the north core edge
set banks {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram_256x64 { lappend tags $inst }
  }
}
if {[llength $banks] != 4 || [llength $tags] != 2} {
  fail "[llength $banks] data banks and [llength $tags] tag macros, expected 4 and 2"
}
set macros [concat $banks $tags]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is [$inst getOrient], expected R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

set channels {}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMax] != [$core yMax]} {
    fail "[$inst getName] does not reach the north core edge"
  }
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set partner ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
        && abs([microns [expr {[$other_box xMin] - [$box xMax]}]] - 12.0) < 0.5} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    fail "[$inst getName] has no R0 partner across a 12 um pin channel"
  } else {
    lappend channels [list [$box xMax] [$box yMin] [[$partner getBBox] xMin] [$box yMax]]
  }
}

if {[llength $channels] != 2} {
  fail "facing data bank pairs: [llength $channels], expected 2"
}

lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $tags] upper lower
if {[llength $tags] == 2} {
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  # the lower tag macro stands one 2.16 um step below the upper one, clear of its M4 pins
  set tag_gap [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  if {[$upper_box yMax] != [$core yMax] || abs($tag_gap - 2.16) > 0.001 || [$lower_box xMin] != [$upper_box xMin]} {
    fail "the tag macros are not one column below the north core edge with a 2.16 um gap"
  } elseif {[$upper getOrient] ne [$lower getOrient]} {
    fail "the tag macros face different ways"
  } elseif {[$upper_box xMin] == [$core xMin] && [$upper getOrient] eq "MY"} {
    lappend channels [list [$upper_box xMax] [$lower_box yMin] [expr {[$upper_box xMax] + 12 * $dbu}] [$upper_box yMax]]
  } elseif {[$upper_box xMax] == [$core xMax] && [$upper getOrient] eq "R0"} {
    lappend channels [list [expr {[$upper_box xMin] - 12 * $dbu}] [$lower_box yMin] [$upper_box xMin] [$upper_box yMax]]
  } else {
    fail "the tag column is not against a side edge with its pins facing inward"
  }
}
if {[llength $channels] == 3} {
  pass "data banks in two facing pairs, tag macros in one column, three pin channels"
}

# keep-outs: a soft blockage over every pin channel, and at most 5% of a channel taken by cells
# other than buffers (repair puts the SRAM input buffers there)
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set crowded 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set covered 0
  foreach box $soft {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "pin channel at x [microns $x0] um has no soft blockage"
  }
  set logic 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(BUF|HB|INV)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set logic [expr {$logic + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set share [expr {100.0 * $logic / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]
  if {$share > 5.0} {
    fail [format "pin channel at x %.2f um is %.1f%% logic" [microns $x0] $share]
    incr crowded
  }
}
if {[llength $soft] >= 3 && !$crowded} {
  pass "soft blockages keep the pin channels free"
}

# pins on the south edge, supply pins on M6, no signal pin above M6
set wrong 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin [$bterm getName] on $layer"
          incr wrong
        }
      } elseif {[$box yMin] != [$die yMin] || $layer ni {M3 M4 M5 M6}} {
        fail "pin [$bterm getName] on $layer is not on the south edge"
        incr wrong
      }
    }
  }
}
if {!$wrong} {
  pass "signal pins on the south edge, supply pins on M6"
}

# routing layers: nothing above M6 in the database or in the flow's settings
set top_layers {M7 M8 M9 Pad}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach script [glob flow/nae_slice/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_routing_layers.*-(signal|clock)\s+M(\d)-M(\d)} $line -> kind low high] && $high > 6} {
      fail "$script routes $kind nets up to M$high"
    }
  }
  close $file
}
pass "routing layers checked up to M6"

# scan: every flop a scan flop, two chains from scan_in to scan_out once stitched
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}
set stitched 0
foreach index {0 1} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {$length <= $scan_flops} {
    set next [loads $net]
    if {[llength $next] != 1} {
      break
    }
    incr length
    set net [[[lindex $next 0] getInst] findITerm QN]
    set net [$net getNet]
  }
  if {$length == 0} {
    puts "note chain $index is not stitched yet"
  } elseif {![reaches_port $net "scan_out\[$index\]"]} {
    fail "chain $index stops after $length flops short of scan_out\[$index\]"
  } else {
    pass "chain $index: $length flops"
    incr stitched $length
  }
}
if {$stitched && $stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
}

if {$failures} {
  puts "slice floorplan check: $failures failures"
  exit 1
}
puts "slice floorplan check passed"
