source flow/views/port_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# one corner per session
# with several corners loaded, the fast model would get the slow clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_sequential_cells $nldm $vt $corner $::env(VIEW_WORK)
}
# a macro's early view, where it has one, serves the fast side
set early $::env(VIEW_MACRO_EARLY)
foreach lib $::env(VIEW_MACRO_LIBS) {
  if {[llength $early]} {
    read_liberty -max $lib
  } else {
    read_liberty $lib
  }
}
foreach lib $early {
  read_liberty -min $lib
}

read_db $::env(VIEW_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# constraints without the input driver, the output load and the port delays
# write_timing_model counts the driver's delay into every arc, and sets its own port delays. It
# sets the load aside too, but the arrivals that it reads keep it, so every clock-to-output table
# counted the load twice (34 ps at 10 fF on the placed slice's hit output at SS).
set sdc [expr {$mode eq "func" ? "constraints/$level.sdc" : "constraints/${level}_shift.sdc"}]
set file [open $sdc]
set text [read $file]
close $file
if {![regexp -line {^\s*set_driving_cell (.*) \[all_inputs\]\s*$} $text -> driver]} {
  error "no driving cell for all inputs in $sdc"
}
set static [regexp -all -inline -line {^\s*set_case_analysis [01] \[get_ports (\S+)\]} $text]
set static [lmap {line name} $static {set name}]
regsub -all -line {^\s*set_(driving_cell|load) .*$} $text "" text
regsub -all -line {^\s*set_(input|output)_delay .*$} $text "" text
set sdc $::env(VIEW_WORK)/${level}_${mode}_${corner}_model.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
if {$::env(VIEW_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# the driver's slew at each pin, without its delay, so that the first stage inside is timed as in
# sign-off; the pins' slews come from the netlist session of the same mode and corner. The fast
# side takes the driver's own, smaller slew, or the early clock lands 1.2 ps late at the top's
# registers at SS.
set file [open $::env(VIEW_SLEWS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name rf slew slew_min
  if {$name in $static} continue
  set_input_transition -$rf -max $slew [get_ports $name]
  set_input_transition -$rf -min $slew_min [get_ports $name]
}
close $file

# pins held by case analysis keep the SDC's driver
# A held pin has no arc, but the timer still merges its slew into the outputs of the gates that it
# feeds. scan_mode drives a long unbuffered net to the clock mux and the reset synchronizers, where
# an ideal ramp at the pin gave a slew 0.4 to 0.6 ns larger than the driver does, and the AXI4-Lite
# outputs came out 4 to 6 ps late at SS.
set_driving_cell {*}$driver [get_ports $static]

# a database with global routes is timed with them, as the flow times it after global routing
proc read_parasitics {} {
  if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $level $::env(VIEW_RAW)

# checks of every input with the SDC's derates, late data against the early clock for setup and
# the reverse for hold, because a chip derates the model's delays but not its checks
set clock [get_clocks [expr {$mode eq "func" ? "clk" : "scan_clk"}]]
set resets $::env(VIEW_RESETS)
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ne "clk" && $name ni $resets} {
    lappend inputs $name
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  lappend outputs [get_full_name $port]
}
set outputs [lsort $outputs]

port_timing::begin $::env(VIEW_ARCS)
set port_timing::kinds {setup hold recovery removal}
set_input_delay 0 -clock $clock [get_ports $inputs]
port_timing::inputs [lsort $inputs]

# resets as recovery and removal at the synchronizers, without the SDC's bound and hold exception
if {[llength $resets]} {
  unset_path_exceptions -from [get_ports $resets]
  set_input_delay 0 -clock $clock [get_ports $resets]
  port_timing::inputs [lsort $resets]
}

# delays as write_timing_model measures them: no derate, no external load, zero delay at the pins
# from the edge of clk at its port
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
unset_input_delay -clock $clock [get_ports [concat $inputs $resets]]
set_output_delay 0 -clock $clock [get_ports $outputs]

# clock to output of the AXI4-Lite port over the load axis of the model's own tables; the model
# leaves it out, because its clock is a generated clock on an inner pin
set measured {}
foreach pattern $::env(VIEW_MEASURED) {
  foreach port [get_ports -quiet -filter "direction == output" $pattern] {
    lappend measured [get_full_name $port]
  }
}
set port_timing::kinds {clock_late}
if {[llength $measured]} {
  set file [open $::env(VIEW_RAW)]
  set text [read $file]
  close $file
  if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> axis]} {
    error "no load axis in $::env(VIEW_RAW)"
  }
  # a load set after the parasitics is timed with the reduction made at the earlier load (3.7 ps
  # at 20 fF on the slice's hit output at SS), so the parasitics are read again at every load
  foreach load [split [string map {" " ""} $axis] ,] {
    set_load $load [get_ports $measured]
    read_parasitics
    port_timing::outputs $measured $load
  }
  set_load 0 [get_ports $measured]
  read_parasitics
}
port_timing::end

# the earliest clock-to-output of every pin against its latest, and of every path from a reset to
# an output (shift mode), for the early view
port_timing::begin $::env(VIEW_SPREAD)
set port_timing::kinds {clock_late clock_early through_late through_early}
port_timing::outputs $outputs
if {[llength $resets]} {
  set_input_delay 0 -clock $clock [get_ports $resets]
  port_timing::inputs [lsort $resets]
}
port_timing::end
puts "view $level $mode $corner: [llength $inputs] inputs, [llength $outputs] outputs, [llength $measured] outputs measured over load, resets $resets"
