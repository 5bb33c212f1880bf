# ECO round on the routed top, first session: the slow corner alone.
#
# Top runs 9 and 10 patched the route in two ECO rounds. The first took a full new global route,
# and the sign-off run of top run 10 then found seven pins in the serializer over the slew limit at
# SS (up to 438 ps against 320 ps: single-load nets of about 100 um behind AO22x2 and AO221x2 cells,
# whose wires had grown in the new route), setup at SS down to +3.5 ps and hold at FF of -0.7 ps.
# The classes that the first round mended (the clock mux's test input, the scan links from lite to
# core flops, the constant outputs, hold at FF) are now mended in the stages that make them, and
# one round of this form, on the guides of the route, follows the detailed route.
#
# This session reads the parasitics of the routed layout (11_named.odb, extracted by
# flow/scripts/extract.tcl) with the slow corner's libraries alone and the functional constraints,
# and writes the edits for the second session (flow/nae_tile/eco.tcl) to $BUILD/eco_edits.tcl:
#   1. every net with a pin over ECO_SLEW_TARGET ps: a net whose loads lie together and at least
#      40 um from the driver gets a BUFx4f at the midpoint between driver and loads, so that each
#      half of the wire sees a quarter of its RC, and its driver takes the next drive strength of
#      its cell where there is one (where there is none, the buffer stands a third of the way
#      from the driver); any other net's driver takes the next drive
#      strength of its cell, or, where its cell has none, a BUFx4f beside the driver drives the
#      net; on a clock net, a pin at least 40 um from the driver gets a BUFx12 at the midpoint;
#   2. every endpoint with less than ECO_SETUP_TARGET ps of setup slack: the RVT cells on its worst
#      path take the LVT cell of the same footprint (no pin moves, so no wire changes);
#   3. the setup slack at SS of every register input with less than 100 ps, for the hold repair of
#      the second session ($BUILD/eco_setup.txt), which must not spend it.
# The edits are applied here too, and the slack read again, as a first look: the new nets have no
# parasitics yet.
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_SS.lib

set slew_target $::env(ECO_SLEW_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set slew_buffer BUFx4f_ASAP7_75t_L
# a buffer goes in only where the loads lie within this many um of their centre, and at least
# min_span um from the driver
set load_spread 20
set min_span 40
# clock delay chains: the tree's BUFx12 and its delay at SS in the trunk of top run 13 (section 4)
set gate_buffer_delay 24.0
set gate_buffer_master BUFx12_ASAP7_75t_L
set gate_most_buffers 6

read_db $build/11_named.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# parasitics before constraints, since the port budgets read the clock arrivals
read_spef $build/eco_before.spef
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc
unconstrained_endpoints

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
report_state "slow corner, before the edits"

set edits [open $build/eco_edits.tcl w]
source flow/nae_tile/eco_edits.tcl
puts $edits "# edits of the ECO round, written by flow/nae_tile/eco_slow.tcl (generated)"

# 1. pins over the slew target
# report_check_types is read with the limit lowered to the target; each line must parse
set_max_transition $slew_target [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators -digits 2
set text [utl::redirectStringEnd]
set slew_pins {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "ECO: unparsed line of the slew report: $line"
  }
  lappend slew_pins [list $pin $slew]
}
puts "ECO: [llength $slew_pins] pins over $slew_target ps"

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: no master $name"
  }
  return $master
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# the next drive strength of a cell: FUNCxN[f]_ASAP7_75t_V
proc stronger_master {name} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive suffix flavour]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {[regexp "^${function}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $other -> d s] && \
            $d > $drive && $d < $best_drive && ![dont_use $other]} {
        set best $other
        set best_drive $d
      }
    }
  }
  return $best
}
proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set nets_done {}
set buffered 0
set clock_split 0
set clock_split_master BUFx12_ASAP7_75t_L
set splits {}
set split_gates {}
# an edit that this session applies at once, before the setup edits read the slack
set applied_now {}
proc apply_now {command} {
  global edits applied_now
  puts $edits $command
  eval $command
  lappend applied_now $command
}
set upsized 0
set left {}
foreach entry $slew_pins {
  lassign $entry pin_name slew
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    # output ports: their wires to the tile's edge are judged by the integration, not here
    if {[llength [get_ports -quiet $pin_name]] == 1} {
      puts "ECO: port $pin_name ($slew ps) left as it is"
      continue
    }
    error "ECO: pin $pin_name not found"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
  set net_name [$net getName]
  if {[lsearch -exact $nets_done $net_name] >= 0} {
    continue
  }
  lappend nets_done $net_name
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    puts "ECO: net $net_name ($pin_name, $slew ps) has no cell driver or is a port net; left"
    lappend left $pin_name
    continue
  }
  # a clock net: a clock buffer between the driver and a pin at least min_span um from it takes
  # that pin (top run 18: a leaf net that reached the serializer's output gate
  # 128 um from its buffer read 322.9 ps at the gate's clock pin)
  if {[$net getSigType] eq "CLOCK"} {
    set iterm [sta::sta_to_db_pin $pins]
    lassign [$driver getAvgXY] ok dx dy
    lassign [$iterm getAvgXY] ok px py
    set span [expr {double(abs($px - $dx) + abs($py - $dy)) / $dbu}]
    # the point halfway along one of the two L-shaped paths from driver to pin, or the nearest to
    # it of 40, 60, 30 and 70%, that no slice covers
    set found 0
    set lx [expr {abs($px - $dx)}]
    set total [expr {$lx + abs($py - $dy)}]
    foreach f {0.5 0.4 0.6 0.3 0.7} {
      set along [expr {$f * $total}]
      foreach first {x y} {
        if {$first eq "x"} {
          set ax [expr {min($along, $lx)}]
          set ay [expr {$along - $ax}]
        } else {
          set ay [expr {min($along, abs($py - $dy))}]
          set ax [expr {$along - $ay}]
        }
        set mx [expr {$dx + ($px >= $dx ? $ax : -$ax)}]
        set my [expr {$dy + ($py >= $dy ? $ay : -$ay)}]
        if {![inside_macro $mx $my]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$span >= $min_span && $found} {
      set split_inst [$iterm getInst]
      set split_pin [[$iterm getMTerm] getName]
      # the clock that the cell passes on: a clock gate's output, or the pin itself
      set out_pin $pins
      set gclk [$split_inst findITerm GCLK]
      if {$gclk ne "NULL"} {
        foreach gate_pin [get_pins -hierarchical */GCLK] {
          if {[sta::sta_to_db_pin $gate_pin] eq $gclk} {
            set out_pin $gate_pin
          }
        }
      }
      set before [get_property $out_pin arrival_max_rise]
      puts [format "ECO: clock net %s (%s, %.0f ps): pin %.0f um from the driver; %s at (%.1f, %.1f)" \
        $net_name $pin_name $slew $span $clock_split_master [expr {$mx / $dbu}] [expr {$my / $dbu}]]
      apply_now [list eco_clock_split [$split_inst getName] $split_pin $clock_split_master $mx $my]
      lappend splits [list [$split_inst getName] $split_pin $out_pin $before $net_name \
        clock_split_[regsub -all {[^A-Za-z0-9]} [$split_inst getName] _]_net]
      incr clock_split
    } else {
      puts [format "ECO: clock net %s (%s, %.0f ps): pin %.0f um from the driver; left" \
        $net_name $pin_name $slew $span]
      lappend left $pin_name
    }
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set n [llength $loads]
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  set spread 0
  foreach load $loads {
    lassign $load x y
    set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
  }
  set spread [expr {double($spread) / $dbu}]
  set span [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
  set mx [expr {($dx + $cx) / 2}]
  set my [expr {($dy + $cy) / 2}]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {$spread <= $load_spread && $span >= $min_span && ![inside_macro $mx $my]} {
    set name eco_slew_$buffered
    # the driver still drives the first part: it takes its next drive strength too, or, with no
    # stronger cell, the buffer stands a third of the way from it (top run 18: midpoint buffers
    # about 40 um from AO22x1 and AO221x2 drivers read up to 423 ps at their inputs)
    set stronger [stronger_master $driver_master]
    set where "at the midpoint"
    if {$stronger ne ""} {
      puts $edits [list eco_swap [$driver_inst getName] $stronger]
      incr upsized
    } else {
      set stronger "no stronger cell"
      set tx [expr {$dx + ($cx - $dx) / 3}]
      set ty [expr {$dy + ($cy - $dy) / 3}]
      if {![inside_macro $tx $ty]} {
        set mx $tx
        set my $ty
        set where "a third of the way"
      }
    }
    puts $edits [list eco_buffer_net $net_name $slew_buffer $mx $my $name ${name}_net]
    puts [format "ECO: %s (%s, %.0f ps): %s drives %d loads %.0f um away; %s %s, driver to %s" \
      $net_name $pin_name $slew $driver_master $n $span $slew_buffer $where $stronger]
    incr buffered
    continue
  }
  # why no buffer: the loads spread, the driver is near, or the midpoint lies over a slice
  if {$spread > $load_spread} {
    set reason [format "%d loads spread %.0f um" $n $spread]
  } elseif {$span < $min_span} {
    set reason [format "loads %.0f um from the driver" $span]
  } else {
    set reason "midpoint over a macro"
  }
  set stronger [stronger_master $driver_master]
  if {$stronger ne ""} {
    puts $edits [list eco_swap [$driver_inst getName] $stronger]
    puts [format "ECO: %s (%s, %.0f ps): %s; driver %s to %s" \
      $net_name $pin_name $slew $reason $driver_master $stronger]
    incr upsized
    continue
  }
  # no stronger cell (a scan flop's QN, for one): a buffer beside the driver drives the net (top
  # run 18: QN nets of the serializer's queue whose loads stood within 16 um took 23 to 25 fF of
  # routed wire and read up to 377 ps)
  set name eco_slew_$buffered
  puts $edits [list eco_buffer_net $net_name $slew_buffer $dx $dy $name ${name}_net]
  puts [format "ECO: %s (%s, %.0f ps): %s; no stronger %s; %s beside the driver" \
    $net_name $pin_name $slew $reason $driver_master $slew_buffer]
  incr buffered
}
puts "ECO: $buffered nets buffered, $upsized drivers upsized, $clock_split clock pins split off, [llength $left] pins left: $left"

# a split clock pin sees a sharper edge and a shorter wire, so its cell passes the clock on earlier
# (top run 18: the serializer's output gate about 70 ps earlier at SS). Both nets are read with
# placement estimates (flow/scripts/spef_merge.py), and the registers behind the pin (the gate's
# registers, or the register itself) are then held to the core's mean arrival as section 4 holds a
# gate's: a chain of the tree's BUFx12 ahead of the pin only where they now stand early, as many as
# bring their mean nearest to the core's. Restoring the arrival before the split is no aim: in top
# run 19 a chain of three did so and left the 282 result registers behind that gate 118 ps after
# the mean at SS, beyond the 62.5 ps within which sign-off holds port registers (clocks), while
# top run 18's round without a chain passed it.
proc clock_sinks {net} {
  # register clock pins under a net, through the tree's buffers
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
# arrival at SS of every clock pin, by its database pin
proc read_clock_arrivals {} {
  global clock_arrivals
  set clock_arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    dict set clock_arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
}
proc clock_arrival {iterm} {
  global clock_arrivals
  if {![dict exists $clock_arrivals $iterm]} {
    error "ECO: no clock arrival at [[$iterm getInst] getName]/CLK"
  }
  return [dict get $clock_arrivals $iterm]
}
# mean arrival at SS of the core's registers (the lite slave's apart), read afresh
proc core_mean_arrival {} {
  global block core_count
  read_clock_arrivals
  set core_arrivals {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match u_lite_slave/* [$inst getName]]} {
      lappend core_arrivals [clock_arrival [$inst findITerm CLK]]
    }
  }
  if {[llength $core_arrivals] == 0} {
    error "ECO: no core register found for the clock mean"
  }
  set core_count [llength $core_arrivals]
  return [expr {[tcl::mathop::+ {*}$core_arrivals] / $core_count}]
}
if {[llength $splits] > 0} {
  estimate_parasitics -placement -spef_file $build/eco_split_estimate.spef
  set file [open $build/eco_split_nets.txt w]
  foreach split $splits {
    puts $file [lindex $split 4]
    puts $file [lindex $split 5]
  }
  close $file
  exec python3 flow/scripts/spef_merge.py --base $build/eco_before.spef --update $build/eco_split_estimate.spef \
    --nets $build/eco_split_nets.txt --out $build/eco_split.spef >@ stdout
  read_spef $build/eco_split.spef
  set split_core_mean [core_mean_arrival]
  foreach split $splits {
    lassign $split inst_name pin_name out_pin before
    set after [get_property $out_pin arrival_max_rise]
    set split_inst [$block findInst $inst_name]
    set gclk [$split_inst findITerm GCLK]
    if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      set sinks [clock_sinks [$gclk getNet]]
    } else {
      set sinks [list [$split_inst findITerm CLK]]
    }
    if {[llength $sinks] == 0} {
      error "ECO: no register behind the split pin of $inst_name"
    }
    set arrivals [lmap iterm $sinks {clock_arrival $iterm}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [expr {$split_core_mean - $mean}]
    set count [expr {min($gate_most_buffers, max(0, round($early / $gate_buffer_delay)))}]
    puts [format "ECO: clock of %s at SS %.1f ps before the split, %.1f ps after it (estimated); its %d registers at %.1f ps on average against the core's %.1f ps (%.1f ps early); %d buffers ahead of its %s pin" \
      $inst_name $before $after [llength $sinks] $mean $split_core_mean $early $count $pin_name]
    if {$count > 0} {
      apply_now [list eco_clock_delay $inst_name $pin_name $count $gate_buffer_master]
    }
    lappend split_gates $inst_name
  }
}

# 2. setup: RVT cells on the worst path of each endpoint under the target take their LVT twin
set swapped {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_target] {
  set path [$path_end path]
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" || [$inst isBlock] || ![regexp {^(.+)_ASAP7_75t_R$} $master -> base]} {
      continue
    }
    set name [$inst getName]
    if {[lsearch -exact $swapped $name] >= 0} {
      continue
    }
    set twin ${base}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [dont_use $twin]} {
      continue
    }
    lappend swapped $name
    puts $edits [list eco_swap $name $twin]
    puts "ECO: setup, [get_full_name [$path_end pin]] ([sta::format_time [$path_end slack] 1] ps): $name $master to $twin"
  }
}
puts "ECO: [llength $swapped] RVT cells on paths under $setup_target ps to LVT"

# 4. clock gates whose registers are clocked early
# The tree builder balances a gated branch against the free ones coarsely. In top runs 12 and 13
# the gate of the pass-through's output registers took its clock from an early point of the
# register tree, and its 512 registers were clocked about 70 ps before the mean at SS, beyond the
# 5% of the period within which sign-off holds registers on port paths to the mean (its clocks
# check, 507 registers over in top run 13). A gate whose registers' mean arrival lies more than
# gate_early_limit ps (that limit, 5% of the period) before the mean of the core's registers, both
# read late at SS as the tree stage reads them, gets a chain of clock buffers (the
# tree's own BUFx12) ahead of its clock pin, as many as bring that mean nearest to the core's
# mean at gate_buffer_delay ps a buffer (the delay of one such repeater at SS in the trunk of top
# run 13). The hold repair of the second session then sees the later clock at FF.
set gate_early_limit 62.5
set core_mean [core_mean_arrival]
puts [format "ECO: mean clock arrival of %d core registers at SS %.1f ps" $core_count $core_mean]
set gates_delayed 0
set delayed_gates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL" || [lsearch -exact $split_gates [$inst getName]] >= 0} {
    continue
  }
  set sinks [clock_sinks $output]
  if {[llength $sinks] == 0} {
    continue
  }
  set arrivals [lmap iterm $sinks {clock_arrival $iterm}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [expr {$core_mean - $mean}]
  if {$early <= $gate_early_limit} {
    continue
  }
  set count [expr {min($gate_most_buffers, max(1, round($early / $gate_buffer_delay)))}]
  puts [format "ECO: clock gate %s, %d registers at %.1f ps on average (%.1f ps early, earliest %.1f ps): %d buffers ahead of its clock pin" \
    [$inst getName] [llength $sinks] $mean $early [tcl::mathfunc::min {*}$arrivals] $count]
  puts $edits [list eco_clock_delay [$inst getName] CLK $count $gate_buffer_master]
  lappend delayed_gates [$inst getName]
  incr gates_delayed
}
puts "ECO: $gates_delayed clock gates delayed"
close $edits

# 3. setup slack at SS of register inputs under 100 ps, for the hold repair
set file [open $build/eco_setup.txt w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  puts $file [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [sta::format_time [$path_end slack] 2]]
  incr count
}
close $file
puts "ECO: setup slack of $count register inputs under 100 ps written"

# the edits applied here, as a first look (new nets without parasitics, but for the split clock
# nets' estimates), but for those applied above
source flow/nae_tile/eco_edits.tcl
set file [open $build/eco_edits.tcl]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [lsearch -exact $applied_now $line] >= 0} {
    continue
  }
  eval $line
}
close $file
report_state "slow corner, after the edits (new nets without parasitics; slew against the target)"
read_clock_arrivals
foreach name $delayed_gates {
  set sinks [clock_sinks [[[eco_find_inst $name] findITerm GCLK] getNet]]
  set arrivals [lmap iterm $sinks {clock_arrival $iterm}]
  puts [format "ECO: clock gate %s after the edits: %d registers at %.1f ps on average (earliest %.1f ps)" \
    $name [llength $sinks] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals]]
}
