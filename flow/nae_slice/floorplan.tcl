source flow/nae_slice/setup.tcl
source flow/scripts/checks.tcl

read_kit_lefs
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/1_synth.v
link_design nae_slice
read_constraints constraints/nae_slice.sdc

# outline
# the core stops two rows short of the north and south edges, so that the vias of the edge rails
# fall inside the die, and three sites short of the side edges, so that the rails end inside it
set core_bottom 0.54
set core_top [expr {$slice_height - 0.54}]
set core_west 0.162
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_west $core_bottom [expr {$slice_width - $core_west}] $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "start utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# macros
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set banks [macros_of fakeram_256x128]
set tags [macros_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $tags] != 2} {
  error "expected four fakeram_256x128 and two fakeram_256x64, found [llength $banks] and [llength $tags]"
}

# macro pins are on the west edge; each data pair is one MY and one R0 facing across a pin
# channel, and the tag macros stand one above the other as MY, facing their own channel
set macro_width 16.72
set pin_channel 12.0
set pair_width [expr {2 * $macro_width + $pin_channel}]
set bank_bottom [expr {$core_top - 84.0}]

# tag column against the west edge, tag macro 0 on top
# rd_out[0] lies 0.048 um above the lower edge of a tag macro, too close to the M4 obstruction of
# a macro abutting below for any legal access. Tag macro 1 therefore stands one 2.16 um step
# lower, which is 8 rows and 45 M4 tracks, so both keep their place on the row and track grid.
set tag_gap 2.16
set tag_bottom [expr {$bank_bottom - $tag_gap}]
place_macro -macro_name [lindex $tags 0] -location [list $core_west [expr {$core_top - 42.0}]] -orientation MY
place_macro -macro_name [lindex $tags 1] -location [list $core_west $tag_bottom] -orientation MY

# data pairs against the east edge of the core, which ends on the last whole site
set core_east [expr {[$core xMax] / double($dbu)}]
set east [expr {$core_east - 2 * $pair_width}]
foreach {first second} $banks {
  place_macro -macro_name $first -location [list $east $bank_bottom] -orientation MY
  place_macro -macro_name $second -location [list [expr {$east + $macro_width + $pin_channel}] $bank_bottom] -orientation R0
  set east [expr {$east + $pair_width}]
}

# pin channels
# each carries up to 270 macro pins a side; keep logic out during placement but let repair
# put the hold buffers of the SRAM inputs there
set tag_channel [expr {$core_west + $macro_width}]
create_blockage -region [list $tag_channel $tag_bottom [expr {$tag_channel + $pin_channel}] $core_top] -soft
foreach pair {0 1} {
  set left [expr {$core_east - (2 - $pair) * $pair_width + $macro_width}]
  create_blockage -region [list $left $bank_bottom [expr {$left + $pin_channel}] $core_top] -soft
}

# rows and taps
# rows stop 2 um short of every macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# pins on the spine edge, grouped by interface
set_io_pin_constraint -region bottom:2-34 -pin_names {op_code* op_set* op_tag* op_degree* op_row op_weight* hit hit_way*}
set_io_pin_constraint -region bottom:34-42 -pin_names {clk rst_n scan_en scan_mode scan_in* scan_out* close_valid close_row drain_select*}
set_io_pin_constraint -region bottom:42-86 -pin_names {fill_data*}
set_io_pin_constraint -region bottom:86-[expr {$slice_width - 2}] -pin_names {drain_data*}
place_pins -hor_layers M4 -ver_layers M5

write_db $build/2_floorplan.odb
