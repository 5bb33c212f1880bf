source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl

read_db $build/8_post_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# shift mode
# scan_clk runs every flop, the lite domain through the clock mux, and scan_en is free, so the
# chains' scan-in paths are timed
set ::clock_tree_built 1
read_constraints constraints/nae_tile_shift.sdc
unconstrained_endpoints
estimate_parasitics -placement
report_worst_slack -min -digits 1

# AXI4-Lite inputs: 40 ps of extra hold margin, in this stage only
# In shift the lite flops take scan_clk through the clock mux about 150 ps after the mean arrival to
# which the input delays refer, so these inputs need the longest hold paths of the tile. In top run
# 12 this stage left them at its 20 ps margin on the placement estimate, and the sign-off run of the
# routed layout found them at -7.9 ps at SS (a loss of 28 ps from estimate to route). Their
# minimum input delay is set 40 ps earlier here; sign-off keeps the shift constraints' 0. The
# functional budget of these inputs is 1,250 ps of the lite clock's 2,500 ps, so the added delay
# costs no setup that binds.
set_input_delay {*}[at_mean_arrival scan_clk] -min -40 [get_ports -filter "direction == input" s_axil_*]
report_worst_slack -min -digits 1

# scan links from lite flops to core flops
# In shift the lite clock stays ahead of the core clock at the links from a lite flop to a core flop,
# and in top run 9 they missed hold by up to 14.5 ps at SS in sign-off after this repair had passed
# them. Each such scan input gets two buffers beside its flop ahead of the repair.
set block [ord::get_db_block]
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc lite_flop {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getFirstOutput] eq "NULL"} {
    return 0
  }
  string match *lite_clk* [[[[$clock getNet] getFirstOutput] getInst] getName]
}
proc scan_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set links 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [lite_flop $inst]} {
    continue
  }
  set source [scan_source $scan_in]
  if {$source eq "" || ![lite_flop $source]} {
    continue
  }
  for {set index 0} {$index < 2} {incr index} {
    set name scan_link_${links}_$index
    set buffer [odb::dbInst_create $block $link_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm Y] connect $output
    $scan_in disconnect
    $scan_in connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "scan link [$source getName] -> [$inst getName]: two buffers"
  incr links
}
if {$links == 0} {
  error "no scan link from a lite flop to a core flop"
}
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1

# hold repair at both corners, with 20 ps to spare
repair_timing -hold -hold_margin 20

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

write_db $build/8_shift.odb
