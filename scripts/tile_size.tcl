set tile [expr {[info exists ::env(TILE)] ? $::env(TILE) : "build/nae_tile"}]
set slice [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "build/nae_slice"}]
set plan_top_cells 17000
set plan_tile_instances 209000

# units of the top, first match wins
set top_units {
  u_miss_side/u_miss_status*  {miss-status table}
  u_miss_side/u_park_buffer*  {park buffer}
  u_miss_side/gen_fill*       {fill buffers}
  u_miss_side/u_read_master*  {read master}
  u_miss_side/u_slot_arbiter* {slot arbiter}
  u_miss_side/u_init_control* {tag initialization}
  u_miss_side                 {top and miss side, own cells}
  u_serializer/g_column*      {result collection}
  u_serializer*               {serializer}
  u_edge_intake*              {edge intake}
  u_row_tracker*              {row tracker}
  u_broadcast*                {broadcast}
  u_pass_through*             {pass-through}
  u_lite_slave*               {AXI4-Lite slave}
  u_registers*                {register file}
  u_clock_*                   {clocks and resets}
  u_*reset_sync*              {clocks and resets}
  {}                          {top and miss side, own cells}
}

proc open_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [list $database [[$database getChip] getBlock]]
}

proc cell_kind {name} {
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return flop
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  return logic
}

proc read_netlist {path top} {
  global instances inverter_input flop_output
  array unset instances
  array unset inverter_input
  array unset flop_output
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set file [open $path]
  set module ""
  set type ""
  set opened 0
  set closed 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module +(\S+) *\(} $line -> name]} {
      set module $name
      set instances($module) {}
    } elseif {[string match endmodule* $line]} {
      set module ""
    } elseif {[regexp {^  (\S+) +(\S+) +\($} $line -> type name]} {
      if {$module eq ""} {
        error "$path: instance $name outside a module"
      }
      lappend instances($module) [list $type $name]
      incr opened
    } elseif {$line eq "  );"} {
      set type ""
      incr closed
    } elseif {[regexp {^    \.(A|QN)\((.*)\),?$} $line -> pin net]} {
      # the flops used here have only QN, so most of them drive an inverter
      if {$pin eq "A" && [string match INVx* $type]} {
        set inverter_input($module,$name) [string trim $net]
      } elseif {$pin eq "QN" && [cell_kind $type] eq "flop"} {
        set flop_output($module,[string trim $net]) 1
      }
    }
  }
  close $file
  if {![info exists instances($top)]} {
    error "$path has no module $top"
  }
  if {$opened != $closed} {
    error "$path: $opened instances opened, $closed closed"
  }
  return $opened
}

proc unit_of {units path} {
  foreach {pattern unit} $units {
    if {[string match $pattern $path]} {
      return $unit
    }
  }
  error "no unit for $path"
}

# cells by unit and kind into cell_count, blocks by master into block_count
proc walk {database units module path} {
  global instances inverter_input flop_output cell_count block_count
  foreach instance $instances($module) {
    lassign $instance type raw_name
    set name [string trimleft $raw_name \\]
    set below [expr {$path eq "" ? $name : "$path/$name"}]
    if {[info exists instances($type)]} {
      walk $database $units $type $below
      continue
    }
    set master [$database findMaster $type]
    if {$master eq "NULL"} {
      error "$below: $type is neither a module of the netlist nor a cell of the kit"
    }
    if {[$master isBlock]} {
      dict lappend block_count $type $below
      continue
    }
    set kind [cell_kind $type]
    if {[info exists inverter_input($module,$raw_name)] &&
        [info exists flop_output($module,$inverter_input($module,$raw_name))]} {
      set kind inverter
    }
    incr cell_count([unit_of $units $path],$kind)
  }
}

# cells of a netlist by unit, with its blocks checked against the expected count of each
proc count_netlist {path top database units blocks} {
  global instances cell_count block_count
  set opened [read_netlist $path $top]
  array unset cell_count
  set block_count [dict create]
  walk $database $units $top ""
  set cells 0
  foreach key [array names cell_count] {
    incr cells $cell_count($key)
  }
  set placed 0
  foreach {master expected} $blocks {
    set found [expr {[dict exists $block_count $master] ? [llength [dict get $block_count $master]] : 0}]
    if {$found != $expected} {
      error "$path holds $found of $master, not $expected"
    }
    incr placed $found
  }
  if {[dict size $block_count] * 2 != [llength $blocks]} {
    error "$path holds the blocks [dict keys $block_count]"
  }
  if {$opened - $cells - $placed != [array size instances] - 1} {
    error "$path: [expr {$opened - $cells - $placed}] module instances for [array size instances] modules"
  }
  return $cells
}

# placed instances of one level: cells, taps and end caps, macros and fill
proc count_placed {block} {
  set count [dict create cells 0 hold 0 taps 0 macros 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr count macros
    } elseif {$type eq "CORE_SPACER"} {
      dict incr count fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict incr count taps
    } else {
      dict incr count cells
      # hold buffers are known only by the names that hold repair and the ECO rounds give them
      if {[regexp {(^|/)(hold[0-9]+|eco[0-9]*_hold_[0-9]+)$} [$inst getName]]} {
        dict incr count hold
      }
    }
  }
  return $count
}

if {[catch {

# top by unit after synthesis
lassign [open_block $tile/final.odb] tile_db tile_block
set top_synthesized [count_netlist $tile/1_synth.v nae_tile $tile_db $top_units {nae_slice 8}]

puts "top cells by unit after synthesis ($tile/1_synth.v), slices left out"
puts [format "%-30s %7s %12s %19s %12s %7s" unit flops "clock gates" "inverters at flops" "other logic" cells]
set units_in_order {}
foreach {pattern unit} $top_units {
  if {$unit ni $units_in_order} {
    lappend units_in_order $unit
  }
}
set rows {}
foreach unit $units_in_order {
  set row [list $unit]
  foreach kind {flop gate inverter logic} {
    lappend row [expr {[info exists cell_count($unit,$kind)] ? $cell_count($unit,$kind) : 0}]
  }
  lappend row [tcl::mathop::+ {*}[lrange $row 1 end]]
  if {[lindex $row end] == 0} {
    error "unit $unit holds no cell"
  }
  lappend rows $row
}
set totals {0 0 0 0 0}
foreach row [lsort -integer -decreasing -index 5 $rows] {
  puts [format "%-30s %7d %12d %19d %12d %7d" {*}$row]
  set totals [lmap total $totals value [lrange $row 1 end] {expr {$total + $value}}]
}
puts [format "%-30s %7d %12d %19d %12d %7d" total {*}$totals]
puts [format "planned %d, synthesized %.2f times the plan" $plan_top_cells \
  [expr {double($top_synthesized) / $plan_top_cells}]]

set top [count_placed $tile_block]
odb::dbDatabase_destroy $tile_db

# slice
lassign [open_block $slice/final.odb] slice_db slice_block
set slice_synthesized [count_netlist $slice/1_synth.v nae_slice $slice_db {* slice} \
  {fakeram_256x128 4 fakeram_256x64 2}]
set part [count_placed $slice_block]
odb::dbDatabase_destroy $slice_db
if {[dict get $top macros] != 8} {
  error "$tile/final.odb holds [dict get $top macros] slices"
}
if {[dict get $part macros] != 6} {
  error "$slice/final.odb holds [dict get $part macros] SRAMs"
}

# whole tile as placed
dict set top synthesized $top_synthesized
dict set part synthesized $slice_synthesized
dict set top added [expr {[dict get $top cells] - $top_synthesized}]
dict set part added [expr {[dict get $part cells] - $slice_synthesized}]
dict set top macros 0
dict set top total [expr {[dict get $top cells] + [dict get $top taps]}]
dict set part total [expr {[dict get $part cells] + [dict get $part taps] + [dict get $part macros]}]

puts ""
puts "placed instances ($tile/final.odb, $slice/final.odb), fill left out"
puts [format "%-30s %9s %9s %9s %9s" item top slice "8 slices" tile]
foreach {key label} {
  synthesized {cells after synthesis}
  added       {  added after synthesis}
  cells       {cells as placed}
  hold        {  hold buffers among them}
  taps        {taps and end caps}
  macros      {SRAMs}
  total       {instances}
  fill        {fill cells, not counted}
} {
  set top_value [dict get $top $key]
  set slice_value [dict get $part $key]
  puts [format "%-30s %9d %9d %9d %9d" $label $top_value $slice_value [expr {8 * $slice_value}] \
    [expr {$top_value + 8 * $slice_value}]]
}
set tile_total [expr {[dict get $top total] + 8 * [dict get $part total]}]
puts [format "planned about %d, placed %.2f times the plan" $plan_tile_instances \
  [expr {double($tile_total) / $plan_tile_instances}]]

} message]} {
  puts "FAIL size: $message"
  exit 1
}
