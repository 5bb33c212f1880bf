# The slices' clock held to the top's registers on the routed top, after every stage that moves a
# clock arrival (the ECO round and the clock gate stage), by the threshold flavour of the buffers
# that drive each slice's clock pin.
#
# The clock tree stage balances the slice pins against the top's registers once, on placement
# estimates, with the late arrival alone and a fixed figure for the slice's own tree. The project's
# clock balance target (scripts/targets.tcl on flat timing) holds each slice instance's mean
# register arrival within 62.5 ps of the top's mean, each register at the midpoint of its early and
# late arrival under on-chip variation, on the routed extraction. Every stage after the tree moves
# the two apart: repair resizes, the route replaces the estimates, the ECO round delays clock gates
# and splits clock nets, and the clock gate stage speeds gates. So this stage measures the figure
# as the target reads it, at the end of the chain, and mends it there.
#
# Each slice instance counts with its pin's arrival plus the slice's own mean arrival from its
# pin (slice_clock.tcl, from the slice's hand-off netlist and extraction: slice_clock_CORNER.txt
# of the ECO round). The buffers between the clock port and a slice pin take the next slower
# flavour of the same footprint (SLVT, LVT, RVT) where the slice stands early, or the next faster
# where it stands late; among the buffers on the worst slice's path the stage takes the swap that
# leaves the smallest worst offset over all eight, until every slice stands within SLICE_BALANCE_TARGET
# or no swap helps. Only masters change, so the route stays as it is, and the clock gate stage's
# extraction (clock_vt.spef, of the same wires) serves.
#
# SLICE_BALANCE_STEP=trim swaps at SS in functional mode and writes 11_levels.odb; it fails where
# setup at SS goes negative. SLICE_BALANCE_STEP=check reads 11_levels.odb at one corner and mode
# and fails where hold or setup goes negative, or, in functional mode, where a slice stands over
# the limit (in shift mode the limit is 5% of scan_clk's 10 ns period, and the offsets are only
# printed).
#
#   BUILD                 the top's build folder
#   TILE_SLICE_VIEWS      the slice's hand-off views
#   SLICE_BALANCE_STEP    trim or check
#   SLICE_BALANCE_CORNER  SS, TT or FF (SS for trim)
#   SLICE_BALANCE_MODE    func or shift (func for trim)
#   SLICE_BALANCE_TARGET  ps from the top's mean within which the trim holds each slice at SS
#   SLICE_BALANCE_LIMIT   ps: the target's limit (62.5), which the check step holds in func
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)
set step $::env(SLICE_BALANCE_STEP)
set corner $::env(SLICE_BALANCE_CORNER)
set target $::env(SLICE_BALANCE_TARGET)
set limit $::env(SLICE_BALANCE_LIMIT)
set mode $::env(SLICE_BALANCE_MODE)
if {$step ni {trim check} || $corner ni {SS TT FF} || $mode ni {func shift} ||
    ($step eq "trim" && ($corner ne "SS" || $mode ne "func"))} {
  error "SLICE_BALANCE: step $step at corner $corner in mode $mode"
}
set clock_name [expr {$mode eq "func" ? "clk" : "scan_clk"}]
set sdc [expr {$mode eq "func" ? "constraints/nae_tile.sdc" : "constraints/nae_tile_shift.sdc"}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_$corner.lib
set db_in [expr {$step eq "trim" ? "$build/11_clock_vt.odb" : "$build/11_levels.odb"}]
set spef $build/clock_vt.spef
# a look at another database (an earlier stage, on placement estimates where SPEF is empty);
# the stage itself sets neither
if {[info exists ::env(SLICE_BALANCE_DB)]} {
  set db_in $::env(SLICE_BALANCE_DB)
  set spef $::env(SLICE_BALANCE_SPEF)
}
read_db $db_in
set block [ord::get_db_block]

set slice_file [open $build/slice_clock_$corner.txt]
set slice_line [gets $slice_file]
close $slice_file
if {![regexp {^registers (\d+) mean_ps ([-0-9.]+) late_mean_ps [-0-9.]+$} $slice_line -> slice_registers slice_own]} {
  error "SLICE_BALANCE: cannot read $build/slice_clock_$corner.txt: $slice_line"
}

# as sign-off times: parasitics before the constraints (their port budgets read the clock
# arrivals) and again after them, on-chip variation
proc parasitics {} {
  global spef platform
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
parasitics
set ::clock_tree_built 1
read_constraints $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
parasitics

proc midpoint {pin edge clock} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {abs($early) > 1e30 || abs($late) > 1e30} {
    error "SLICE_BALANCE: [get_full_name $pin] is not timed"
  }
  expr {($early + $late) / 2.0 - [sta::time_sta_ui [$clock time $edge]]}
}

# the mean over the top's registers of the mode's clock, as scripts/flat_timing.tcl counts them
proc top_mean {} {
  global clock_name
  set clk [get_clocks $clock_name]
  set values {}
  set active [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_memory] || [string match u_slice* [get_full_name $cell]]} {
      continue
    }
    set master [get_property $lib_cell name]
    if {![dict exists $active $master]} {
      set edge ""
      foreach arcs [$lib_cell timing_arc_sets] {
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
          break
        }
      }
      dict set active $master $edge
    }
    set edge [dict get $active $master]
    if {$edge eq "" || [lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock_name] < 0} {
      continue
    }
    lappend values [midpoint $pin $edge $clk]
  }
  if {![llength $values]} {
    error "SLICE_BALANCE: no register of $clock_name is timed"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# each slice instance's mean register arrival less the top's mean, in ps
proc offsets {mean} {
  global slice_own clock_name
  set clk [get_clocks $clock_name]
  set result {}
  for {set index 0} {$index < 8} {incr index} {
    lappend result [expr {[midpoint [get_pins u_slice$index/clk] rise $clk] + $slice_own - $mean}]
  }
  return $result
}
proc worst {values} {
  tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]
}
proc show {label mean values} {
  global corner mode
  set parts {}
  set index 0
  foreach value $values {
    lappend parts [format "u_slice%d %+.1f" $index $value]
    incr index
  }
  puts [format "SLICE_BALANCE %s %s %s: top mean %.1f ps; %s" $corner $mode $label $mean [join $parts ", "]]
}

# buffers from the clock port to each slice pin, through buffers and inverters
proc driver_path {index} {
  global block
  set path {}
  set net [[[$block findInst u_slice$index] findITerm clk] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "SLICE_BALANCE: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "SLICE_BALANCE: u_slice$index's clock passes $master [$driver getName]"
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    error "SLICE_BALANCE: u_slice$index's clock path ends on an open input"
  }
  return $path
}

# a master swap, with the placement estimates of the cell's nets made again where there is no
# extraction (the swap drops them)
proc swap {name master} {
  global spef
  replace_cell [sta::find_instance $name] $master
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
}

proc flavour {master direction} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  foreach suffix $order {
    if {[string match *$suffix $master]} {
      set at [lsearch -exact $order $suffix]
      set next [expr {$direction eq "faster" ? $at + 1 : $at - 1}]
      if {$next < 0 || $next >= [llength $order]} {
        return ""
      }
      return [string range $master 0 end-[string length $suffix]][lindex $order $next]
    }
  }
  return ""
}

set mean [top_mean]
set values [offsets $mean]
show "before" $mean $values
puts [format "SLICE_BALANCE %s: slice's own mean %.1f ps over %d registers" $corner $slice_own $slice_registers]

if {$step eq "trim"} {
  report_worst_slack -max -digits 1
  set swaps 0
  while {[worst $values] > $target} {
    # the worst slice, and the swaps on its path in its direction
    set at 0
    for {set index 1} {$index < 8} {incr index} {
      if {abs([lindex $values $index]) > abs([lindex $values $at])} {
        set at $index
      }
    }
    set direction [expr {[lindex $values $at] < 0 ? "slower" : "faster"}]
    set best ""
    set best_worst [worst $values]
    foreach buffer [driver_path $at] {
      set master [[$buffer getMaster] getName]
      set next [flavour $master $direction]
      if {$next eq ""} {
        continue
      }
      set name [string map {\\ {}} [$buffer getName]]
      if {[sta::find_instance $name] eq "NULL"} {
        error "SLICE_BALANCE: $name not found by the timer"
      }
      swap $name $next
      set trial [offsets $mean]
      swap $name $master
      if {[worst $trial] < $best_worst - 0.05} {
        set best [list $buffer $name $master $next]
        set best_worst [worst $trial]
      }
    }
    if {$best eq ""} {
      puts [format "SLICE_BALANCE: u_slice%d at %+.1f ps, no swap on its path helps" $at [lindex $values $at]]
      break
    }
    lassign $best buffer name master next
    swap $name $next
    incr swaps
    set stood [lindex $values $at]
    set mean [top_mean]
    set values [offsets $mean]
    puts [format "SLICE_BALANCE: u_slice%d stood at %+.1f ps; %s %s to %s; worst now %.1f ps" \
      $at $stood $name $master $next [worst $values]]
  }
  show "after $swaps swaps" $mean $values
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set setup [sta::worst_slack_cmd max]
  if {$setup < 0} {
    error [format "SLICE_BALANCE: setup at SS %.1f ps after the swaps" [expr {$setup * 1e12}]]
  }
  if {[worst $values] > $limit} {
    error [format "SLICE_BALANCE: a slice stands %.1f ps from the top's mean at SS after the swaps" [worst $values]]
  }
  write_db [expr {[info exists ::env(SLICE_BALANCE_DB)] ? "$build/levels_look.odb" : "$build/11_levels.odb"}]
} else {
  set failures {}
  if {$mode eq "func" && [worst $values] > $limit} {
    lappend failures [format "a slice stands %.1f ps from the top's mean" [worst $values]]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach side {max min} {
    set slack [sta::worst_slack_cmd $side]
    puts [format "SLICE_BALANCE %s %s: worst %s slack %.1f ps" $corner $mode $side [expr {$slack * 1e12}]]
    if {$slack < 0} {
      lappend failures [format "%s slack %.1f ps" $side [expr {$slack * 1e12}]]
    }
  }
  if {[llength $failures]} {
    error "SLICE_BALANCE $corner $mode: [join $failures {; }]"
  }
  puts "SLICE_BALANCE $corner $mode: check passed"
}
