# The committed SDC through the sign-off installation on the database and its SPEF, in one
# session for one mode and corner, as sign-off reads it. It writes the reference pin that
# at_mean_arrival picks for each clock and the worst slack at each port.
source flow/scripts/checks.tcl
source flow/sdc/session.tcl
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set out $::env(SDC_OUT)
set committed constraints/[expr {$mode eq "func" ? $level : "${level}_shift"}].sdc
file mkdir $out

set slice_lib ""
if {$level eq "nae_tile"} {
  set slice_lib $::env(SDC_SLICE_VIEWS)/nae_slice_$corner.lib
}
read_corner $corner $out/${level}_${mode}_$corner.liberty $slice_lib
read_db [need $::env(SDC_DB)]
timing_checks

# parasitics before and after the constraints, since at_mean_arrival times the layout while
# the SDC is read, and a load set before it reaches the reduced nets only after a new read
utl::redirectStringBegin
read_spef [need $::env(SDC_SPEF)]
set messages [utl::redirectStringEnd]
if {[regexp -all {\[WARNING STA-} $messages]} {
  puts [join [lrange [split $messages \n] 0 19] \n]
  error "$::env(SDC_SPEF) does not read cleanly"
}
set ::clock_tree_built 1
read_constraints [need $committed]
read_spef $::env(SDC_SPEF)

# reference pins
set file [open $committed]
set text [read $file]
close $file
set pins [open $out/${level}_${mode}_$corner.pins w]
puts $pins "variable\tclock\tpin\tmean_ps"
set found 0
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
  set words [set ::$variable]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave '$words', not a clock and a reference pin"
  }
  set pin [sta::get_full_name [lindex $words 3]]
  set mean [picoseconds [mean_clock_arrival $clock]]
  puts $pins "$variable\t[lindex $words 1]\t$pin\t$mean"
  puts "$variable: [lindex $words 1] at $pin, mean arrival $mean ps"
  incr found
}
close $pins
if {!$found} {
  error "$committed measures no clock arrival"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_port_slacks $out/${level}_${mode}_${corner}_reference.tsv
