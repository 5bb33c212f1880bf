# Clock arrival at the slice's registers, counted from the slice's clock pin, at one corner
# (SLICE_CLOCK_CORNER: SS, TT or FF), from the slice's hand-off netlist, extraction and constraints
# ($TILE_SLICE_VIEWS). Run in sta; it writes $BUILD/slice_clock_CORNER.txt, one line:
#
#   registers COUNT mean_ps MEAN late_mean_ps LATE
#
# Each register counts with the midpoint of its early and late arrival at its active edge (MEAN), and
# LATE is the mean of the late arrivals alone, for the clock tree stage, whose session has both
# corners loaded and so reads late arrivals at SS only. The
# SRAMs' clock pins are left out, as the project's flat timing check (scripts/flat_timing.tcl)
# counts them. The slice's clock port is driven ideally here, while in the tile it takes the top
# tree's slew, so the figure is an estimate. The ECO round (flow/nae_tile/flat_reference.tcl) adds it
# to the arrival at each slice instance's clock pin, to read input hold against the tile's mean
# clock arrival read flat.
set corner $::env(SLICE_CLOCK_CORNER)
set views $::env(TILE_SLICE_VIEWS)
set out $::env(BUILD)/slice_clock_$corner.txt
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  error "slice clock: unknown corner $corner"
}
proc need {path} {
  if {![file readable $path]} {
    error "slice clock: cannot read $path"
  }
  return $path
}
file delete $out

suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty [need $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz]
  }
  read_liberty [need $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [need $nldm/$macro.lib]
}
read_verilog [need $views/nae_slice.v]
link_design nae_slice
# parasitics before and after the constraints, since the port budgets read the clock arrivals
read_spef [need $views/nae_slice.spef]
set ::clock_tree_built 1
read_sdc [need $views/nae_slice_$corner.sdc]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual] == 0} {
    set_propagated_clock $clock
  }
}
read_spef $views/nae_slice.spef

set values {}
set lates {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $lib_cell is_memory]} {
    continue
  }
  set edge ""
  foreach arcs [$lib_cell timing_arc_sets] {
    if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
      break
    }
  }
  set clocks [get_property $pin clocks]
  if {$edge eq "" || $clocks eq ""} {
    incr unclocked
    continue
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {abs($early) > 1e30 || abs($late) > 1e30} {
    incr unclocked
    continue
  }
  # arrivals in the session's unit (ps), the clock's edge in seconds
  set edge_time [sta::time_sta_ui [[lindex $clocks 0] time $edge]]
  lappend values [expr {($early + $late) / 2.0 - $edge_time}]
  lappend lates [expr {$late - $edge_time}]
}
if {$unclocked > 0 || [llength $values] == 0} {
  error "slice clock: $unclocked register clock pins see no clock edge, [llength $values] do"
}
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set file [open $out w]
set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
puts $file [format "registers %d mean_ps %.2f late_mean_ps %.2f" [llength $values] $mean $late_mean]
close $file
puts [format "slice clock at %s: %d registers, mean %.2f ps, from %.2f to %.2f ps; late arrivals' mean %.2f ps" \
  $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $late_mean]
