source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl

read_kit_lefs
read_lef $slice_views/nae_slice.lef
read_verilog $build/1_synth.v
link_design nae_tile
read_constraints constraints/nae_tile.sdc

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
proc snap {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# spine height from the west-east wires at the cut beside the central block
# north and south ports enter over slices 1 and 2, so about a quarter of them lie west of that cut
set slice_master [[ord::get_db] findMaster nae_slice]
proc slice_pins {pattern} {
  global slice_master
  set count 0
  foreach mterm [$slice_master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      incr count
    }
  }
  return $count
}
set edge_ports [llength [get_ports {edge_* m_axi_* res_* s_axil_* clk *rst_n lite_phase scan_*}]]
set wires [dict create \
  pass-through [llength [get_ports pt_in_*]] \
  "read data" [llength [get_ports m_axi_rdata*]] \
  "result collection" [llength [get_ports res_data*]] \
  "broadcast and control" [expr {2 * [slice_pins op_*] + 4 * ([slice_pins hit*] + [slice_pins close_*] + [slice_pins drain_select*])}] \
  "north and south ports" [expr {$edge_ports / 4}]]
set total_wires [tcl::mathop::+ {*}[dict values $wires]]

# M4 and M6 tracks per um, less the global router's 25% adjustment, filled to at most 60%
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set usable_per_um [expr {$tracks_per_um * 0.75 * 0.60}]
set spine_height [snap [expr {$total_wires / $usable_per_um}] $row_height]
puts "spine cut"
dict for {group count} $wires {
  puts [format "  %-24s %5d" $group $count]
}
puts [format "  %-24s %5d wires" total $total_wires]
puts [format "  spine %.2f um: %d M4 and M6 tracks, %.0f%% used after the router's adjustment" \
  $spine_height [expr {int($spine_height * $tracks_per_um)}] \
  [expr {100.0 * $total_wires / ($spine_height * $tracks_per_um * 0.75)}]]

# outline
# a ring of about 5 um along the die edge holds the port buffers
set ring [snap 5.0 $row_height]
set slice_pitch [expr {$slice_width + $slice_channel}]
set die_width [snap [expr {2 * $ring + 4 * $slice_width + 3 * $slice_channel}] $site_width]
set die_height [expr {2 * $ring + 2 * $slice_height + $spine_height}]
# the core stands two rows in from the die, so that the outer rails keep their vias
set inset [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# slices
# the south row is mirrored so that every slice has its pins on the spine edge
set spine_bottom [expr {$ring + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
foreach inst [get_cells -filter "ref_name == nae_slice" u_slice*] {
  set name [get_full_name $inst]
  set index [string range $name 7 end]
  set column [expr {$index % 4}]
  set x [expr {$ring + $column * $slice_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $ring] -orientation MX
  }
}

# rows and taps
# rows stop 2 um short of every slice
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# pins
place_tile_pins

# slices inside the core and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

write_db $build/2_floorplan.odb
