# Clock gates held to the mean by their threshold flavour, on the routed top after the ECO round.
#
# Sign-off's clocks check holds every register on a port path within 62.5 ps (5% of the period) of
# the mean clock arrival at every corner, the mean being that of the constraints' own helper
# (the midpoint of early and late latency of each register, on-chip variation). Top run 20's ECO
# round split the serializer's output gate's clock pin off its leaf net (slew) and left its 282
# result registers 72.0 ps after the mean at SS (66.0 at FF, 68.6 at TT), since the round's slow
# session reads late arrivals on placement estimates of the new nets. A gate that switches faster
# brings all its registers earlier without moving a pin or a wire: its cell of the same footprint
# in the next faster threshold flavour (RVT, LVT, SLVT).
#
# This stage reads the routed database of the ECO round (11_eco.odb) and its extraction at SS with
# the slow corner's libraries, and, for each clock gate whose registers' latest arrival stands more
# than CLOCK_VT_TARGET ps after the mean (registers on port paths alone, as sign-off holds them), takes the gate's next faster flavour until it stands
# within the target or has none left. The target keeps a margin under 62.5 ps for the fast corner,
# where a flavour gains less: in top run 20, the output gate from RVT to SLVT gained 26.7 ps at SS
# and 8.6 ps at FF (what-if sessions on sign-off's own extraction). Setup at SS must stay at or
# over 0 after the swaps, or the stage fails. Only masters change, so the route stays as it is.
#
#   BUILD             the top's build folder (reads 11_eco.odb and clock_vt.spef, writes 11_clock_vt.odb)
#   TILE_SLICE_VIEWS  the slice's hand-off views
#   CLOCK_VT_TARGET   ps after the mean within which a gate's registers are to stand at SS
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)
set target $::env(CLOCK_VT_TARGET)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_SS.lib
read_db $build/11_eco.odb
set block [ord::get_db_block]

# as sign-off times: parasitics before the constraints (their port budgets read the clock
# arrivals) and again after them, on-chip variation
read_spef $build/clock_vt.spef
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $build/clock_vt.spef

# register clock pins under a net, through the tree's buffers
proc clock_sinks {net} {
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
        # the timer's names carry no escapes
        lappend sinks "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  return $sinks
}

# mean latency of clk and the latency of each register, in ps, by the constraints' helper
proc latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "CLOCK_VT: no single mean latency of clk ([dict size $means] corners)"
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set found [dict create]
  dict for {pin corners} $pins {
    dict set found [sta::get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return [list $mean $found]
}

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# registers on port paths, as sign-off's clocks check holds them: those that an input other than a
# clock, a reset or a scan port reaches, and those that reach an output
set inputs {}
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  if {![string match scan_* $port_name] && ![string match *rst_n $port_name]} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach inst [get_fanout -from $inputs -flat -only_cells -endpoints_only] {
  dict set port_registers "[get_full_name $inst]/CLK" 1
}
foreach inst [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only] {
  dict set port_registers "[get_full_name $inst]/CLK" 1
}
puts "CLOCK_VT: [dict size $port_registers] cells on port paths"

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "CLOCK_VT: [llength $gates] clock gates, target $target ps after the mean at SS"
report_worst_slack -max -digits 1

set swapped 0
lassign [latencies] mean found
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sinks {}
  foreach pin [clock_sinks $gclk] {
    if {[dict exists $port_registers $pin]} {
      lappend sinks $pin
    }
  }
  set name [string map {\\ {}} [$gate getName]]
  while {1} {
    set latest -1e9
    set latest_pin ""
    foreach pin $sinks {
      if {[dict exists $found $pin] && [dict get $found $pin] > $latest} {
        set latest [dict get $found $pin]
        set latest_pin $pin
      }
    }
    if {$latest_pin eq "" || $latest - $mean <= $target} {
      break
    }
    set master [[$gate getMaster] getName]
    set next [faster $master]
    if {$next eq ""} {
      puts [format "CLOCK_VT: %s (%s): %d registers, latest %s %.1f ps after the mean of %.1f ps; no faster flavour" \
        $name $master [llength $sinks] $latest_pin [expr {$latest - $mean}] $mean]
      break
    }
    puts [format "CLOCK_VT: %s: %d registers, latest %s %.1f ps after the mean of %.1f ps; %s to %s" \
      $name [llength $sinks] $latest_pin [expr {$latest - $mean}] $mean $master $next]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} {
      error "CLOCK_VT: $name not found by the timer"
    }
    replace_cell $sta_inst $next
    incr swapped
    lassign [latencies] mean found
  }
}
puts "CLOCK_VT: $swapped swaps"

# the port registers against the mean, after the swaps
set worst_late -1e9
set worst_early 1e9
dict for {pin latency} $found {
  if {![dict exists $port_registers $pin]} {
    continue
  }
  set worst_late [expr {max($worst_late, $latency - $mean)}]
  set worst_early [expr {min($worst_early, $latency - $mean)}]
}
puts [format "CLOCK_VT: mean %.1f ps; port registers from %.1f to %+.1f ps of it at SS" $mean $worst_early $worst_late]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup [sta::worst_slack_cmd max]
if {$setup < 0} {
  error [format "CLOCK_VT: setup at SS %.1f ps after the swaps" [expr {$setup * 1e12}]]
}
write_db $build/11_clock_vt.odb
