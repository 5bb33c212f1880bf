source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/netlist.tcl

read_db $build/6_placed.odb
read_constraints constraints/nae_tile.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# the platform's clock wire is 51 ohm/um, while the trunks run on M5 at 19
set_wire_rc -clock -layer M5

# slice clock pins off the tree
# with the slices on the clock net, the builder balanced their macro tree against the registers
# with 1,435 delay buffers and clocked the top's flops 3.4 ns late. The slices get a tree of their
# own from the clock root instead, since their own insertion delay is about that of the top's tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nae_slice"} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/clk is not on the clock net"
    }
    $pin disconnect
    lappend slice_pins $pin
  }
}

# clock mux beside the divider
# In top run 8 the placer put the clock mux by the lite flops, 300 um from the divider, so both of
# its clock inputs (the divider's output, and in shift the divider's own clock net) were long wires
# without repeaters, whose delay the estimates read 90 to 150 ps late. The mux is moved beside the
# divider here, but clock_tree_synthesis, which builds the lite tree from the mux's output, puts it
# back beside the lite flops (a probe of this stage in top run 9), so the mux ends where it was; the
# move stays only so that the stage repeats top run 9. Repeaters on the test input are the fix still
# to be made; a straight chain over slice 5 was tried and reverted.
set clock_mux [$block findInst u_clock_mux/u_mux]
lassign [[$block findInst u_clock_divider/u_divider] getLocation] divider_x divider_y
$clock_mux setLocation $divider_x [expr {$divider_y + round(0.27 * $dbu)}]
$clock_mux setPlacementStatus PLACED
detailed_placement

# register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# slice clock tree
# the slices get an H-tree of their own, since the builder's register tree has no early point near
# their pins: a trunk from the clock port through the channel east of slice 5 to the middle of the
# spine, a branch to each half, and from each half's centre a leaf buffer in the spine beside each
# of its four slice pins. The slice pins must be clocked as long before the mean of the top's flops
# as the slice's own tree takes to its flops; repeaters at the trunk's root add what the tree
# lacks. The slice's own figure is measured on its hand-off views by flow/nae_tile/slice_clock.tcl
# (slice_clock_SS.txt): this session has both corners loaded, so it reads late arrivals at SS, and
# it takes the slice's mean late arrival to match. Until commit 7268433's top it was a fixed 270 ps,
# against the 205.1 ps midpoint (221.9 ps late) that slice run 14's views give, so the tree
# clocked the slices about 55 to 65 ps before the top's flops, as the clock balance across the
# levels read flat (top run 21: 63.6 ps at SS, of the 62.5 ps allowed).
set slice_file [open $build/slice_clock_SS.txt]
set slice_line [gets $slice_file]
close $slice_file
if {![regexp {^registers (\d+) mean_ps ([-0-9.]+) late_mean_ps ([-0-9.]+)$} $slice_line -> slice_registers slice_mid slice_latency]} {
  error "CTS: cannot read $build/slice_clock_SS.txt: $slice_line"
}
puts [format "slice's own clock to its %d registers at SS: mean %.1f ps late, %.1f ps at the midpoint" \
  $slice_registers $slice_latency $slice_mid]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set slice_buffers {}
proc clock_buffer {name x y input} {
  global block buffer_master dbu slice_buffers
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lappend slice_buffers $buffer
  return $output
}

set pin_xy {}
foreach pin $slice_pins {
  lassign [$pin getAvgXY] found x y
  dict set pin_xy [[$pin getInst] getName] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set north_y [lindex [dict get $pin_xy u_slice0] 1]
set south_y [lindex [dict get $pin_xy u_slice4] 1]
set spine_y [expr {($north_y + $south_y) / 2.0}]
set channel_x [expr {([[[$block findInst u_slice5] getBBox] xMax] + [[[$block findInst u_slice6] getBBox] xMin]) / 2.0 / $dbu}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set ring_y [expr {[[[$block findInst u_slice5] getBBox] yMin] / 2.0 / $dbu}]

set net [clock_buffer slice_clock_port $port_x $ring_y $clock_net]
set net [clock_buffer slice_clock_ring $channel_x $ring_y $net]
set net [clock_buffer slice_clock_rise_0 $channel_x [expr {$south_y / 3.0}] $net]
set net [clock_buffer slice_clock_rise_1 $channel_x [expr {2.0 * $south_y / 3.0}] $net]
set center [clock_buffer slice_clock_center $channel_x $spine_y $net]
foreach side {west east} columns {{0 1} {2 3}} {
  set left [lindex [dict get $pin_xy u_slice[lindex $columns 0]] 0]
  set right [lindex [dict get $pin_xy u_slice[lindex $columns 1]] 0]
  set half_x [expr {($left + $right) / 2.0}]
  set net [clock_buffer slice_clock_${side}_trunk [expr {($channel_x + $half_x) / 2.0}] $spine_y $center]
  set half [clock_buffer slice_clock_$side $half_x $spine_y $net]
  foreach column $columns {
    foreach slice [list $column [expr {$column + 4}]] {
      lassign [dict get $pin_xy u_slice$slice] x y
      set leaf_y [expr {$y > $spine_y ? $y - 3.0 : $y + 3.0}]
      set leaf [clock_buffer u_slice${slice}_clock $x $leaf_y $half]
      [[$block findInst u_slice$slice] findITerm clk] connect $leaf
    }
  }
}
detailed_placement
estimate_parasitics -placement

# lite clock root
# the divider flop sat on a leaf of the register tree, and the lite domain, behind it, the clock
# mux and its own tree, was clocked about 400 ps after the core. The divider now takes its clock
# from a buffer on the port net, and repeaters in front of that buffer bring the lite flops to
# the core's mean below.
set divider [$block findInst u_clock_divider/u_divider]
set divider_pin [$divider findITerm CLK]
$divider_pin disconnect
lassign [$divider getLocation] divider_x divider_y
set lite_root [clock_buffer lite_clock_root [expr {$divider_x / double($dbu)}] [expr {$divider_y / double($dbu)}] $clock_net]
$divider_pin connect $lite_root

# balance the slices against the top's flops by repeaters at the root of one side
proc flop_mean_arrival {{domain core}} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]] &&
        ([string match u_lite_slave/* [get_full_name $cell]] == ($domain eq "lite"))} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc slice_mean_arrival {} {
  set arrivals {}
  for {set slice 0} {$slice < 8} {incr slice} {
    lappend arrivals [get_property [get_pins u_slice$slice/clk] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}]
}
# a repeater added at the head of the slice tree, or of every other load of clk, delays that side
set slice_head [[$block findInst slice_clock_port] findITerm A]
proc add_repeater {side index} {
  global block clock_net port_x ring_y slice_head
  set loads {}
  foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal] && (($side eq "slices") == ($pin eq $slice_head))} {
      lappend loads $pin
    }
  }
  set net [clock_buffer ${side}_clock_delay_$index $port_x [expr {$ring_y + 1.0}] $clock_net]
  set head [[[ord::get_db_block] findInst ${side}_clock_delay_$index] findITerm A]
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  if {$side eq "slices"} {
    set slice_head $head
  }
}

set_propagated_clock [all_clocks]
set repeaters 0
set step 0
while {1} {
  set early [expr {[flop_mean_arrival] - $slice_latency - [slice_mean_arrival]}]
  puts [format "slice pins %.1f ps early after %d repeaters" $early $repeaters]
  if {abs($early) < 15.0 || $step >= 4} {
    break
  }
  set side [expr {$early > 0 ? "slices" : "registers"}]
  set count [expr {$step == 0 ? 1 : max(1, round(abs($early) / $per_repeater))}]
  for {set index 0} {$index < $count} {incr index} {
    add_repeater $side $repeaters
    incr repeaters
  }
  detailed_placement
  estimate_parasitics -placement
  if {$step == 0} {
    set moved [expr {abs($early - ([flop_mean_arrival] - $slice_latency - [slice_mean_arrival]))}]
    set per_repeater [expr {max(5.0, $moved)}]
    puts [format "one repeater moves the balance by %.1f ps" $moved]
  }
  incr step
}

# balance the lite domain against the core
proc insert_before {pin name} {
  lassign [$pin getAvgXY] found x y
  global dbu
  set net [clock_buffer $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$pin getNet]]
  $pin disconnect
  $pin connect $net
}
set lite_head [[$block findInst lite_clock_root] findITerm A]
set repeaters 0
set step 0
while {1} {
  set early [expr {[flop_mean_arrival core] - [flop_mean_arrival lite]}]
  puts [format "lite flops %.1f ps early after %d repeaters" $early $repeaters]
  if {$early < 15.0 || $step >= 4} {
    break
  }
  set count [expr {$step == 0 ? 1 : max(1, round($early / $per_repeater))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_before $lite_head lite_clock_delay_$repeaters
    incr repeaters
  }
  detailed_placement
  estimate_parasitics -placement
  if {$step == 0} {
    set per_repeater [expr {max(5.0, $early - ([flop_mean_arrival core] - [flop_mean_arrival lite]))}]
    puts [format "one repeater moves the lite flops by %.1f ps" $per_repeater]
  }
  incr step
}

# shift clock of the lite domain
# The builder hung the clock mux's test input on the register tree behind 24 delay buffers, so in
# shift the lite flops were clocked about 575 ps after the core's. On the divider's own clock net
# instead (top runs 9 and 10), the input sat at the end of 300 um of wire without a repeater and
# read 539 ps of slew at SS. It now takes the input net of the second-level register tree buffer
# nearest the mux, through a buffer of its own beside that tree buffer: that net arrives at about
# the divider's clock in shift, and its wire to the mux runs about 100 um along the spine.
set mux [$block findInst u_clock_mux/u_mux]
set mux_pin [$mux findITerm B1]
lassign [$mux getLocation] mux_x mux_y
set tap_load ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match clkbuf_2_*_clk_regs [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$tap_load eq "" || $distance < $tap_distance} {
    set tap_load $inst
    set tap_distance $distance
  }
}
if {$tap_load eq ""} {
  error "no second-level buffer of the register tree"
}
lassign [$tap_load getLocation] tap_x tap_y
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] lite_shift_clock_tap]
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block lite_shift_clock]
$tap_net setSigType CLOCK
[$tap findITerm A] connect [[$tap_load findITerm A] getNet]
[$tap findITerm Y] connect $tap_net
puts [format "mux test input from [[[$tap_load findITerm A] getNet] getName] beside [$tap_load getName], %.0f um from the mux" \
  [expr {$tap_distance / double($dbu)}]]
set old_net [$mux_pin getNet]
$mux_pin disconnect
$mux_pin connect $tap_net
remove_dead_drivers [list $old_net]
estimate_parasitics -placement

# core reset synchronizer
# its output stage sat on a late leaf (130 ps after the mean), and the gate of four outputs behind
# the reset tree missed its budget. It moves to the tree net nearest to it that arrives about
# 150 ps earlier, within 40 um so that the branch does not cross a slice. The first pick, 133 um
# off, ran over slice 6, where the top has no vertical track outside M7, and overflowed there.
set reset_pin [[$block findInst u_core_reset_sync/u_second] findITerm CLK]
set current [get_property [get_pins u_core_reset_sync/u_second/CLK] arrival_max_rise]
lassign [$reset_pin getAvgXY] found pin_x pin_y
set candidates {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
        [regexp {^(slice|lite)_} [$inst getName]] || [string match u_slice*_clock [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend candidates [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
  }
}
set best ""
foreach candidate $candidates {
  lassign $candidate net arrival x y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  if {$arrival > $current - 200.0 && $arrival < $current - 120.0 && $distance < 40.0 &&
      ($best eq "" || $distance < [lindex $best 1])} {
    set best [list $net $distance $arrival]
  }
}
if {$best ne ""} {
  lassign $best net distance arrival
  $reset_pin disconnect
  $reset_pin connect $net
  puts [format "u_core_reset_sync/u_second/CLK moved from %.1f ps to %s (%.1f ps at its driver, %.1f um away)" \
    $current [$net getName] $arrival $distance]
} else {
  puts "u_core_reset_sync/u_second/CLK stays at [format %.1f $current] ps, no tree net 120 to 200 ps earlier within 40 um"
}
detailed_placement
estimate_parasitics -placement
global_connect

# scan enable and scan mode trees
# repair_design took most of an hour to buffer the 8,700 scan enable pins, so both nets get a
# tree here: the loads are halved across their wider side until groups of at most 24 remain, each
# group gets a BUFx4 at its centre, and the buffers are grouped again until the port buffer
# drives at most 24
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc input_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_load_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads [input_pins $net]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc split_groups {entries cluster} {
  if {[llength $entries] <= $cluster} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $cluster] \
    [split_groups [lrange $sorted $half end] $cluster]]
}

proc fanout_tree {net cluster} {
  global block buffer_master
  set level 0
  set loads [input_pins $net]
  while {[llength $loads] > $cluster} {
    set entries {}
    foreach pin $loads {
      lassign [$pin getAvgXY] found x y
      lappend entries [list $pin $x $y]
    }
    set next {}
    set index 0
    foreach group [split_groups $entries $cluster] {
      set name "[$net getName]_fanout_${level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set output [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry pin x y
        $pin disconnect
        $pin connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      incr index
    }
    puts "[$net getName] level $level: [llength $loads] loads under $index buffers"
    set loads $next
    incr level
  }
}

foreach port {scan_en scan_mode} {
  fanout_tree [port_load_net $port] 24
}
global_connect

# legalize the tree buffers
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts [format "top flop clock arrival, slow corner: mean %.1f, least %.1f, most %.1f" \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
for {set slice 0} {$slice < 8} {incr slice} {
  puts [format "u_slice%d/clk arrival %.1f" $slice [get_property [get_pins u_slice$slice/clk] arrival_max_rise]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/7_cts.odb
