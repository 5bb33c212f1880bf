source flow/scripts/kit.tcl
source flow/plan.tcl

set build $::env(BUILD)
set slice_views $::env(TILE_SLICE_VIEWS)
read_liberty -corner slow $slice_views/nae_slice_SS.lib
read_liberty -corner fast $slice_views/nae_slice_FF.lib

# the top routes M1 to M7, and M8 and M9 carry only supply
set signal_layers M2-M7
set clock_layers M4-M7

# M7 strap pairs, shared by the pin placement and the grid
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_offset 2.0

# pins by interface and edge
# pass-through crosses the spine on M4 and M6; the north and south interfaces sit over slices 1 and 2
# on M7, between the M7 strap pairs
proc place_tile_pins {} {
  global slice_width slice_channel slice_height m7_strap_offset m7_strap_pitch m7_strap_width m7_strap_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set west 1e9
  set east 0
  set spine_bottom 1e9
  set spine_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nae_slice"} {
      continue
    }
    set box [$inst getBBox]
    set index [string range [$inst getName] 7 end]
    if {$index == 1 || $index == 5} {
      set west [expr {min($west, double([$box xMin]) / $dbu)}]
    }
    if {$index == 2 || $index == 6} {
      set east [expr {max($east, double([$box xMax]) / $dbu)}]
    }
    if {$index < 4} {
      set spine_top [expr {max($spine_top, double([$box yMin]) / $dbu)}]
    } else {
      set spine_bottom [expr {min($spine_bottom, double([$box yMax]) / $dbu)}]
    }
  }
  set spine_bottom [expr {max(0, $spine_bottom)}]
  set middle [expr {$die_width / 2.0}]
  set fmt "%.2f-%.2f"

  set_io_pin_constraint -region left:[format $fmt [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]] -pin_names {pt_in_*}
  set_io_pin_constraint -region right:[format $fmt [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]] -pin_names {pt_out_*}

  set read_data [lsort -dictionary [lmap port [get_ports m_axi_rdata*] {get_full_name $port}]]
  set_io_pin_constraint -region top:[format $fmt $west [expr {$middle - 30}]] \
    -pin_names [concat [lrange $read_data 0 127] m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready]
  set_io_pin_constraint -region top:[format $fmt [expr {$middle - 30}] [expr {$middle + 30}]] -pin_names {edge_* m_axi_ar*}
  set_io_pin_constraint -region top:[format $fmt [expr {$middle + 30}] $east] -pin_names [lrange $read_data 128 end]

  set_io_pin_constraint -region bottom:[format $fmt $west [expr {$middle - 50}]] -pin_names {s_axil_*}
  set_io_pin_constraint -region bottom:[format $fmt [expr {$middle - 50}] [expr {$middle - 10}]] \
    -pin_names {clk rst_n lite_rst_n lite_phase scan_*}
  set_io_pin_constraint -region bottom:[format $fmt [expr {$middle - 10}] $east] -pin_names {res_*}

  set excluded {}
  for {set x $m7_strap_offset} {$x < $die_width} {set x [expr {$x + $m7_strap_pitch}]} {
    set pair [format $fmt [expr {$x - 0.3}] [expr {$x + 2 * $m7_strap_width + $m7_strap_spacing + 0.3}]]
    lappend excluded -exclude top:$pair -exclude bottom:$pair
  }
  place_pins -hor_layers {M4 M6} -ver_layers M7 {*}$excluded
}
