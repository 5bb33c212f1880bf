# ECO round on the routed top: hold in shift mode at one corner (ECO_SHIFT_CORNER, SS or TT),
# with that corner's libraries alone, the shift constraints and the route's extraction.
#
# The functional sessions of the round (flow/nae_tile/eco_slow.tcl, flow/nae_tile/eco.tcl) read the
# functional constraints only. In top run 12 the sign-off run then found shift hold at -7.9 ps at SS
# and -0.5 ps at TT on five AXI4-Lite inputs into the lite slave's address register: in shift the
# lite flops take scan_clk through the clock mux about 150 ps after the mean arrival to which the
# input delays refer, and no stage after the placement-estimate shift hold stage read these paths.
#
# This session writes $BUILD/eco_shift_hold_CORNER.txt: one line for each register input whose hold
# slack in shift mode lies under ECO_SHIFT_HOLD_MARGIN ps (instance, pin, slack in ps). The FF
# session (flow/nae_tile/eco.tcl) gives each such input its buffers ahead of the functional hold
# repair. An endpoint that is no register input (an output port or a slice's pin) is named in the
# log and in the file with the word 'port'; the FF session names it again and leaves it, and the
# sign-off run judges it.
#
# A path from an input port counts with its slack read against the tile's mean clock arrival read
# flat too, where that is earlier than the top's (flow/nae_tile/flat_reference.tcl).
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)
set corner $::env(ECO_SHIFT_CORNER)
set margin $::env(ECO_SHIFT_HOLD_MARGIN)
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  error "ECO: unknown corner $corner"
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_${corner}.lib

read_db $build/11_named.odb
# parasitics before constraints, since the port budgets read the clock arrivals
read_spef $build/eco_before.spef
set ::clock_tree_built 1
read_constraints constraints/nae_tile_shift.sdc
unconstrained_endpoints

puts "ECO shift mode, corner $corner, before the edits"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

set file [open $build/eco_shift_hold_$corner.txt w]
set count 0
set ports 0
# input paths read against the tile's flat mean clock arrival as well (flow/nae_tile/flat_reference.tcl)
source flow/nae_tile/flat_reference.tcl
foreach endpoint [hold_endpoints $margin [flat_offsets $corner]] {
  lassign $endpoint pin slack
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getInst] isBlock] || [[$iterm getInst] findITerm CLK] eq "NULL"} {
    puts "ECO: shift hold at [get_full_name $pin] ($slack ps) is not a register input"
    puts $file [list port [get_full_name $pin] $slack]
    incr ports
    continue
  }
  puts $file [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  incr count
}
close $file
puts "ECO: $count register inputs and $ports other endpoints under $margin ps of shift hold at $corner"
