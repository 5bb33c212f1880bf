source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl

read_db $build/8_lite.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
file mkdir $build/reports
estimate_parasitics -placement

# the constraints come first, since the router finds the clock nets through them
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc
unconstrained_endpoints

# constant nets
# Synthesis leaves a module's constants on one tie cell with buffers behind it: in top run 8 a TIELO
# of the serializer drove 16 buffers across 440 um, sign-off read 1.18 ns of slew at their inputs,
# and repair_design leaves tie nets alone. Buffers behind a tie cell go, their loads move onto the
# tie net, and repair_tie_fanout then gives every load a tie cell of its own beside it.
set block [ord::get_db_block]
set removed 0
set again 1
while {$again} {
  set again 0
  foreach tie [$block getInsts] {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      continue
    }
    foreach tie_pin [$tie getITerms] {
      set tie_net [$tie_pin getNet]
      if {![$tie_pin isOutputSignal] || $tie_net eq "NULL"} {
        continue
      }
      foreach load [$tie_net getITerms] {
        set buffer [$load getInst]
        if {[$load isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        set out_net [[$buffer findITerm Y] getNet]
        # a buffer that drives a port stays
        if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 0} {
          continue
        }
        $load disconnect
        if {$out_net ne "NULL"} {
          foreach pin [$out_net getITerms] {
            if {[$pin getInst] ne $buffer} {
              $pin disconnect
              $pin connect $tie_net
            }
          }
        }
        odb::dbInst_destroy $buffer
        if {$out_net ne "NULL"} {
          odb::dbNet_destroy $out_net
        }
        incr removed
        set again 1
      }
    }
  }
}
puts "removed $removed buffers behind tie cells"
set tie_ports {}
foreach tie [$block getInsts] {
  set master [[$tie getMaster] getName]
  if {[string match TIE* $master]} {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    dict set tie_ports $master $port
  }
}
dict for {master port} $tie_ports {
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  repair_tie_fanout -separation 1 $library/$master/$port
}
set fanout 0
foreach tie [$block getInsts] {
  if {[string match TIE* [[$tie getMaster] getName]]} {
    foreach tie_pin [$tie getITerms] {
      if {[$tie_pin isOutputSignal] && [$tie_pin getNet] ne "NULL"} {
        set fanout [expr {max($fanout, [llength [[$tie_pin getNet] getITerms]] - 1)}]
      }
    }
  }
}
puts "largest fanout of a tie cell: $fanout"
detailed_placement
estimate_parasitics -placement

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 20 -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on routed estimates
# In top run 8 the long nets came out of detailed routing slower than these estimates: a 164 um
# input net read 292 ps of slew here and 581 ps at sign-off, and the worst result output path lost
# 139 ps (its wires took 30% more capacitance). Slew and capacitance are repaired with margins and
# wires are cut at 150 um, and setup with 30 ps to spare. On the route of top run 10 these
# estimates read the slew of nets of 60 to 150 um 10% low at the median and 45% low at the 90th
# percentile, and single-load serializer nets of 97 to 144 um read 160 to 190 ps here against 250 to
# 276 ps extracted, so the slew margin is 45% and wires are cut at 100 um.
global_route -start_incremental
repair_design -slew_margin 45 -cap_margin 20 -max_wire_length 100
repair_timing -setup -setup_margin 30 -repair_tns 30 -max_passes 6 -skip_last_gasp
# the crossings between clk and lite_clk are left to the fast-corner session, as after the tree
set_false_path -hold -from [get_clocks clk] -to [get_clocks lite_clk]
set_false_path -hold -from [get_clocks lite_clk] -to [get_clocks clk]
# hold with 25 ps to spare: in top run 8, a margin of 10 here left 39 fast-corner misses of up to
# 4 ps at sign-off, and 127 paths into slice 1 missed by up to 13 ps in flat timing
repair_timing -hold -hold_margin 25
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/9_grt.odb
