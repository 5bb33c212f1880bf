source flow/nae_slice/setup.tcl

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# swap DFFHQNx<n> for SDFHx<n> of the same flavour
# the master has no swap of its own because the pin sets differ, so each flop is rebuilt under its name
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${inst_name}_output]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # SI takes the flop's own output until the chains are stitched after placement; a shared tie
  # would be one net over the whole slice in the placer's congestion estimate
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "swapped $swapped flops to scan flops"

# no plain flop may remain
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    error "[$inst getName] was not swapped"
  }
}

write_db $build/4_scan.odb
