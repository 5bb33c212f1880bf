# Input hold in the ECO round, read against the tile's mean clock arrival read flat as well
#
# The SDC counts the input delays from the mean clock arrival at the registers of the level in
# the session. At the top, with the slices as timing models, that is the mean of the top's own
# registers; the project's flat timing check (scripts/flat_timing.tcl) reads the tile flat, and
# there the mean takes in the slices' registers too. The tree clocks those earlier than the top's:
# in top run 14 at SS, 577.7 ps for all registers against 608.0 ps for the top's alone, so that an
# input path's hold read flat was 30 ps shorter than at the top. edge_data[62] into the edge intake's
# skid register had -1.5 ps of hold in shift mode at SS there, while the top's sign-off run passed.
#
# flat_offsets CORNER gives, for each clock, the estimated flat mean less the top's mean in ps. The
# flat mean is estimated from the top's registers and, for each slice instance, the arrival at its
# clock pin plus the slice's own mean from its clock pin ($BUILD/slice_clock_CORNER.txt, written by
# flow/nae_tile/slice_clock.tcl). Each register counts with the midpoint of its early and late
# arrival at its active edge, as in the flat check.
#
# hold_endpoints MARGIN OFFSETS lists the endpoints whose hold slack lies under MARGIN, worst path
# each, where a path from an input port counts with its slack plus its clock's offset when that is
# negative (a later flat mean only eases the flat check, and the top's own reading stands then).

proc flat_register_midpoint {pin lib_cell} {
  set edge ""
  foreach arcs [$lib_cell timing_arc_sets] {
    if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
      break
    }
  }
  return [flat_pin_midpoint $pin $edge]
}

# {clock midpoint_ps} at the pin, or {} where no clock edge arrives
proc flat_pin_midpoint {pin edge} {
  set clocks [get_property $pin clocks]
  if {$edge eq "" || $clocks eq ""} {
    return {}
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {abs($early) > 1e30 || abs($late) > 1e30} {
    return {}
  }
  set clock [lindex $clocks 0]
  return [list [get_name $clock] [expr {($early + $late) / 2.0 - [sta::time_sta_ui [$clock time $edge]]}]]
}

proc flat_offsets {corner} {
  set file [open $::env(BUILD)/slice_clock_$corner.txt]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^registers (\d+) mean_ps ([-0-9.]+) late_mean_ps [-0-9.]+$} $line -> slice_registers slice_mean]} {
    error "ECO: unparsed slice_clock_$corner.txt: $line"
  }
  # the top's registers
  set sums [dict create]
  set counts [dict create]
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "nae_slice"} {
      continue
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_memory]} {
      continue
    }
    set found [flat_register_midpoint $pin $lib_cell]
    if {$found eq ""} {
      incr unclocked
      continue
    }
    lassign $found clock time
    dict incr counts $clock
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
  }
  # the slices' registers through each instance's clock pin
  set flat_sums $sums
  set flat_counts $counts
  set slices 0
  foreach cell [get_cells -filter "ref_name == nae_slice" *] {
    set found [flat_pin_midpoint [get_pins [get_full_name $cell]/clk] rise]
    if {$found eq ""} {
      error "ECO: no clock arrives at [get_full_name $cell]/clk"
    }
    lassign $found clock time
    dict incr flat_counts $clock $slice_registers
    dict set flat_sums $clock [expr {([dict exists $flat_sums $clock] ? [dict get $flat_sums $clock] : 0.0) \
                                     + $slice_registers * ($time + $slice_mean)}]
    incr slices
  }
  if {$slices != 8} {
    error "ECO: $slices slice instances found, 8 expected"
  }
  set offsets [dict create]
  foreach clock [lsort [dict keys $counts]] {
    set top [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set flat [expr {[dict get $flat_sums $clock] / [dict get $flat_counts $clock]}]
    dict set offsets $clock [expr {$flat - $top}]
    puts [format "ECO: clock %s at %s: top mean %.1f ps over %d registers, flat mean %.1f ps over %d, offset %.1f ps" \
      $clock $corner $top [dict get $counts $clock] $flat [dict get $flat_counts $clock] [expr {$flat - $top}]]
  }
  puts "ECO: $unclocked register clock pins of the top see no clock edge"
  return $offsets
}

# {pin slack_ps} for each endpoint under the margin, worst first
proc hold_endpoints {margin offsets} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    dict set worst [get_full_name $pin] [list $pin [sta::format_time [$path_end slack] 2]]
  }
  set lowest 0.0
  dict for {clock offset} $offsets {
    set lowest [expr {min($lowest, $offset)}]
  }
  set moved 0
  if {$lowest < 0} {
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max [expr {$margin - $lowest}]] {
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq "" || ![dict exists $offsets [get_name $clock]]} {
        continue
      }
      set offset [dict get $offsets [get_name $clock]]
      if {$offset >= 0} {
        continue
      }
      set slack [format %.2f [expr {[sta::format_time [$path_end slack] 2] + $offset}]]
      if {$slack >= $margin} {
        continue
      }
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $pin $slack]
        incr moved
      }
    }
  }
  puts "ECO: [dict size $worst] endpoints under $margin ps of hold, $moved of them by an input path read against the flat mean"
  return [lsort -real -index 1 [dict values $worst]]
}
