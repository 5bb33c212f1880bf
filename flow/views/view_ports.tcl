source flow/views/port_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)

# the view as a chip uses it: one instance behind the SDC's drivers and loads
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
if {$::env(PORTS_VIEW_EARLY) ne ""} {
  read_liberty -max $::env(PORTS_VIEW)
  read_liberty -min $::env(PORTS_VIEW_EARLY)
} else {
  read_liberty $::env(PORTS_VIEW)
}
read_verilog $::env(PORTS_WRAPPER)
link_design view_wrapper

set clock_name [expr {$mode eq "func" ? "clk" : "scan_clk"}]
set period [expr {$mode eq "func" ? 1250 : 10000}]
create_clock -name $clock_name -period $period [get_ports clk]
set clock [get_clocks $clock_name]
if {$::env(PORTS_PROPAGATED)} {
  set_propagated_clock $clock
}
set_clock_uncertainty -setup 38 $clock
set_clock_uncertainty -hold 8 $clock

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ne "clk"} {
    lappend inputs $name
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  lappend outputs [get_full_name $port]
}
set outputs [lsort $outputs]

port_timing::begin $::env(PORTS_OUT)
set_output_delay 0 -clock $clock [get_ports $outputs]
port_timing::outputs $outputs
set_input_delay 0 -clock $clock [get_ports $inputs]
port_timing::inputs [lsort $inputs]
port_timing::clock_drive clk $clock
port_timing::data_drive [lsort $inputs] $clock
port_timing::end
puts "port timing of the view $::env(PORTS_VIEW): [llength $inputs] inputs, [llength $outputs] outputs"
