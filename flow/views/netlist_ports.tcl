source flow/views/port_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

set level $::env(PORTS_LEVEL)
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)

# one corner per session
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_sequential_cells $nldm $vt $corner $::env(PORTS_WORK)
}
# a macro's early view, where it has one, serves the fast side
set early $::env(PORTS_MACRO_EARLY)
foreach lib $::env(PORTS_MACRO_LIBS) {
  if {[llength $early]} {
    read_liberty -max $lib
  } else {
    read_liberty $lib
  }
}
foreach lib $early {
  read_liberty -min $lib
}

read_db $::env(PORTS_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# the level's constraints with their drivers, loads and derates; the port delays are replaced by
# zero delays from the ideal clock edge, so that every figure counts from the pin
set sdc [expr {$mode eq "func" ? "constraints/$level.sdc" : "constraints/${level}_shift.sdc"}]
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_(input|output)_delay .*$} $text "" text
set sdc $::env(PORTS_WORK)/${level}_${mode}_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# a placed database has no clock tree, and its clocks stay ideal
if {$::env(PORTS_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set clock [get_clocks [expr {$mode eq "func" ? "clk" : "scan_clk"}]]
set resets $::env(PORTS_RESETS)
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

port_timing::begin $::env(PORTS_OUT)

# outputs first, while no input launches a path
set_output_delay 0 -clock $clock [get_ports $outputs]
port_timing::outputs $outputs

set_input_delay 0 -clock $clock [get_ports $inputs]
port_timing::inputs [lsort $inputs]

# resets: recovery and removal at the synchronizers, without the SDC's bound and hold exception
if {[llength $resets]} {
  unset_path_exceptions -from [get_ports $resets]
  set_input_delay 0 -clock $clock [get_ports $resets]
  port_timing::inputs [lsort $resets]
}

# the driver's slew at every input, at which the views are written; the fast side has its own,
# and an ideal clock keeps its own
proc input_slew {name rf {side max}} {
  if {$name eq "clk" && !$::env(PORTS_PROPAGATED)} {
    return 0.000
  }
  port_timing::pin_slew [port_timing::port_pin $name] $rf $side
}
foreach rf {rise fall} {
  port_timing::record clk slew $rf [input_slew clk $rf] 0 0 - - - 0
}
set file [open $::env(PORTS_SLEWS) w]
puts $file "port\trf\tslew\tslew_min"
foreach name [lsort [list clk {*}$inputs {*}$resets]] {
  foreach rf {rise fall} {
    puts $file "$name\t$rf\t[input_slew $name $rf]\t[input_slew $name $rf min]"
  }
}
close $file
port_timing::clock_drive clk $clock
port_timing::data_drive [lsort [list {*}$inputs {*}$resets]] $clock
port_timing::end
puts "port timing of $level $mode $corner: [get_full_name $clock], [llength $inputs] inputs, [llength $outputs] outputs"
