# ECO round on the routed top, second session: the fast corner alone.
#
# It applies the edits that flow/nae_tile/eco_slow.tcl found at SS ($BUILD/eco_edits.tcl), mends
# hold at FF, and routes the block again on the guides of the detailed route's global route.
#
# Hold: every register input under ECO_HOLD_MARGIN ps of hold slack at FF gets a BUFx2 of its own
# ahead of the pin, placed at its register, and another in each further round while it stays under
# the margin (at most four). A buffer costs about 30 ps of setup at SS: an input whose setup slack
# at SS ($BUILD/eco_setup.txt, inputs under 100 ps) would fall under 15 ps is left, and named in
# the log. repair_timing -hold was not used here: it reads only this session's corner, and so
# cannot keep the slow corner's setup. A path from an input port counts with its slack read against
# the tile's mean clock arrival read flat too, where that is earlier than the top's
# (flow/nae_tile/flat_reference.tcl).
#
# Route: a first ECO round of top run 10 routed the block from a new global route, which changed
# wires that no edit touched (a serializer net's wire grew from 27.3 to 35.4 fF, and setup at SS fell
# 9 ps). Here every net that no edit touched keeps its global-route guides: the guides are
# saved, the block is routed globally for the changed nets' guides, and the saved guides are put
# back. Every signal wire is then taken off and the block routed in detail on those guides. (An
# incremental detailed route, other wires kept, stopped with DRT-1231 after 65 minutes in a trial
# of top run 10.)
#
# Cells that stood before are LOCKED around detailed_placement, so that only new and resized cells
# move.
#
# Parasitics: the slow corner's edits are applied and legalized before any timing, and every net that
# they changed takes a placement estimate in place of its extraction (flow/scripts/spef_merge.py
# writes eco_round.spef). Read from eco_before.spef alone, a net that lost a pin keeps its old
# resistors and a new net has no wire at all: in top run 16 the clock net split by the delay buffers
# of the park buffer's slot-28 gate read the capture clock 32.5 ps early at FF, and sign-off then
# missed hold by 6.8 ps there. The hold buffers' own short nets stay without parasitics.
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_FF_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_FF.lib
# routing layers as in setup.tcl
set signal_layers M2-M7
set clock_layers M4-M7

set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_buffer BUFx2_ASAP7_75t_R
set hold_rounds 4
# setup that a hold buffer costs at SS, and the setup slack that must stay
set setup_cost 30
set setup_floor 15

read_db $build/11_named.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
file mkdir $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# pins of every net, place of every cell and guides of every net before the edits
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set guides_before [dict create]
set guide_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    incr guide_count
  }
  dict set guides_before [$net getName] $saved
}
puts "ECO: $guide_count guides of [dict size $guides_before] nets saved"
if {$guide_count == 0} {
  error "ECO: the routed database holds no guides"
}

# new and resized cells are placed with every other cell LOCKED where it stands
proc legalize_new {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    if {[[$inst getMaster] getName] eq [lindex [dict get $places $name] 1] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets whose pins changed, or one of whose cells moved or is new, against a snapshot
proc nets_changed {block pins_then places_then} {
  set changed [dict create]
  set pins_now [net_pins $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set is_changed [expr {![dict exists $pins_then $name] || [dict get $pins_then $name] ne [dict get $pins_now $name]}]
    if {!$is_changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $places_then $cell] || [lindex [dict get $places_then $cell] 0] ne [$inst getLocation]} {
          set is_changed 1
          break
        }
      }
    }
    if {$is_changed} {
      dict set changed $name 1
    }
  }
  return $changed
}

# 1 and 2. the slow corner's edits, legalized, and their nets estimated
source flow/nae_tile/eco_edits.tcl
source $build/eco_edits.tcl
legalize_new $places_before
global_connect
set edited [nets_changed $block $pins_before $places_before]
set places_edited [dict create]
foreach inst [$block getInsts] {
  dict set places_edited [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {[dict size $edited] > 0} {
  estimate_parasitics -placement -spef_file $build/eco_estimate.spef
  set file [open $build/eco_estimate_nets.txt w]
  puts $file [join [lsort [dict keys $edited]] "\n"]
  close $file
  exec python3 flow/scripts/spef_merge.py --base $build/eco_before.spef --update $build/eco_estimate.spef \
    --nets $build/eco_estimate_nets.txt --out $build/eco_round.spef >@ stdout
  set round_spef $build/eco_round.spef
} else {
  set round_spef $build/eco_before.spef
}
puts "ECO: [dict size $edited] nets changed by the slow corner's edits take placement estimates"

# parasitics before constraints, since the port budgets read the clock arrivals
read_spef $round_spef
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc
unconstrained_endpoints
# the report lists driver pins, wholly or partly without parasitics
set edited_drivers [dict create]
foreach name [dict keys $edited] {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set edited_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $name
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
  set pin [string map {"\\" ""} [string trim $line]]
  if {[dict exists $edited_drivers $pin]} {
    error "ECO: edited net [dict get $edited_drivers $pin] lacks parasitics in $round_spef"
  }
}
report_state "fast corner, after the slow corner's edits"

# a buffer of its own ahead of a register input, placed at its register
proc hold_buffer {iterm name} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::hold_buffer] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# 3. hold
set setup_slack [dict create]
set file [open $build/eco_setup.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 3} {
    error "ECO: unparsed line of eco_setup.txt: $line"
  }
  lassign $line inst pin slack
  dict set setup_slack $inst/$pin $slack
}
close $file

set hold_buffers 0
set held_back {}
set spent [dict create]

# 3a. hold in shift mode, from the sessions of flow/nae_tile/eco_shift.tcl at SS and TT
# Each register input under the margin at either corner takes enough buffers for the worse of the
# two, at the delay that one BUFx2 adds there at least (shift_buffer_delay), at least one (an input
# at the margin itself is listed) and at most four; the setup at SS of the functional mode is kept
# as below.
set shift_margin $::env(ECO_SHIFT_HOLD_MARGIN)
set shift_buffer_delay [dict create SS 20 TT 12]
set shift_need [dict create]
foreach corner [dict keys $shift_buffer_delay] {
  set file [open $build/eco_shift_hold_$corner.txt]
  set text [string trim [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "ECO: unparsed line of eco_shift_hold_$corner.txt: $line"
    }
    lassign $line inst pin slack
    if {$inst eq "port"} {
      puts "ECO: shift hold at $pin ($slack ps at $corner) is not a register input; left"
      continue
    }
    set count [expr {max(1, min(4, int(ceil(($shift_margin - $slack) / double([dict get $shift_buffer_delay $corner])))))}]
    set key $inst/$pin
    if {![dict exists $shift_need $key] || [lindex [dict get $shift_need $key] 0] < $count} {
      dict set shift_need $key [list $count $inst $pin]
    }
  }
}
set shift_buffers 0
foreach key [lsort [dict keys $shift_need]] {
  lassign [dict get $shift_need $key] count inst_name pin_name
  if {[dict exists $setup_slack $key]} {
    set count [expr {min($count, int(floor(([dict get $setup_slack $key] - $setup_floor) / double($setup_cost))))}]
  }
  if {$count < 1} {
    lappend held_back $key
    puts "ECO: shift hold at $key left, setup at SS [dict get $setup_slack $key] ps"
    continue
  }
  set iterm [[eco_find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $key"
  }
  for {set index 0} {$index < $count} {incr index} {
    hold_buffer $iterm eco_shift_$shift_buffers
    incr shift_buffers
  }
  dict set spent $key $count
  puts "ECO: shift hold at $key: $count buffers"
}
puts "ECO: $shift_buffers buffers for shift hold on [dict size $spent] register inputs"
set hold_buffers $shift_buffers
# input paths read against the tile's flat mean clock arrival as well (flow/nae_tile/flat_reference.tcl)
source flow/nae_tile/flat_reference.tcl
set offsets [flat_offsets FF]
for {set round 0} {$round < $hold_rounds} {incr round} {
  set mended 0
  foreach endpoint [hold_endpoints $hold_margin $offsets] {
    lassign $endpoint pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "ECO: hold at [get_full_name $pin] ($slack ps) is not a cell pin; left"
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [$inst findITerm CLK] eq "NULL"} {
      puts "ECO: hold at [get_full_name $pin] ($slack ps) is not a register input; left"
      continue
    }
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    set used [expr {[dict exists $spent $key] ? [dict get $spent $key] : 0}]
    if {[dict exists $setup_slack $key]} {
      set left [expr {[dict get $setup_slack $key] - ($used + 1) * $setup_cost}]
      if {$left < $setup_floor} {
        if {[lsearch -exact $held_back $key] < 0} {
          lappend held_back $key
          puts "ECO: hold at $key ($slack ps) left, setup at SS [dict get $setup_slack $key] ps"
        }
        continue
      }
    }
    hold_buffer $iterm eco_hold_$hold_buffers
    dict set spent $key [expr {$used + 1}]
    incr hold_buffers
    incr mended
  }
  puts "ECO: hold round $round, $mended buffers"
  if {$mended == 0} {
    break
  }
}
puts "ECO: $hold_buffers hold buffers on [dict size $spent] register inputs; [llength $held_back] left for setup"
global_connect
report_state "fast corner, after the hold buffers (their own nets without parasitics)"

# the hold buffers are placed; the rest, the slow corner's legalized edits included, is LOCKED
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [[$inst getMaster] getName] ne [lindex [dict get $places_before $name] 1]} {
    lappend moved_cells $name
  }
}
legalize_new $places_edited
global_connect

# nets whose pins changed or moved since the routed database
set changed [nets_changed $block $pins_before $places_before]
set added [expr {[llength [$block getInsts]] - [dict size $places_before]}]
puts "ECO: $added cells added, [llength $moved_cells] resized or swapped, [dict size $changed] nets changed"

# a round without edits keeps the route as it is
if {[dict size $changed] == 0} {
  puts "ECO: nothing changed, the route stands"
  write_db $build/11_eco.odb
  exit
}

# every signal wire off; a global route for the changed nets; the saved guides back on the others
set stripped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "ECO: wires of $stripped nets taken off"
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 20 -congestion_report_file $build/reports/eco_congestion.rpt -verbose
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name] || ![dict exists $guides_before $name]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach saved [dict get $guides_before $name] {
    lassign $saved layer via_layer x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  incr restored
}
puts "ECO: guides of $restored unchanged nets put back"
detailed_route -output_drc $build/reports/eco_drt_violations.rpt -verbose 1
write_db $build/11_eco.odb

# the patched layout's timing is read by flow/nae_tile/eco_report.tcl on its own extraction
