# The hand-off set alone in a plain sta session, as an integrator without the sign-off
# installation reads it: the kit's Liberty of one corner, the level's netlist, SPEF and
# standalone SDC, and at the top the slice's Liberty view. It writes the worst slack at each port.
source flow/sdc/session.tcl
set level $::env(SDC_LEVEL)
set corner $::env(SDC_CORNER)
set sdc $::env(SDC_STANDALONE)

set slice_lib ""
if {$level eq "nae_tile"} {
  set slice_lib $::env(SDC_SLICE_LIB)
}
read_corner $corner [file rootname $::env(SDC_SLACKS)].liberty $slice_lib
read_verilog [need $::env(SDC_NETLIST)]
link_design $level
timing_checks

# a file that the timer reads only in part stops the session
proc read_cleanly {command path} {
  sta::redirect_string_begin
  set failed [catch {$command [need $path]} error]
  set messages [sta::redirect_string_end]
  puts -nonewline [join [lrange [split $messages \n] 0 19] \n]
  if {$failed} {
    error "$path does not read: $error"
  }
  set warnings [regexp -all {Warning|Error} $messages]
  if {$warnings} {
    error "$path does not read cleanly: $warnings warnings"
  }
}
read_cleanly read_spef $::env(SDC_SPEF)

# no installation: an SDC that sources a file stops here, as it would in the integrator's tool
rename source ::sdc_source
proc source {args} {
  error "[lindex $args end] is sourced, and the hand-off set holds no such file"
}
read_cleanly read_sdc $sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_port_slacks $::env(SDC_SLACKS)
