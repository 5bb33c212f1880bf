source flow/nae_tile/setup.tcl

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name
# the lite clock divider keeps its plain flop, since its output is a clock and is bypassed in test
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_clock_divider/* $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  # SI takes the flop's own output until the chains are stitched by location, so that no net spans the tile
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}
global_connect
puts "swapped $swapped flops, kept $kept clock flop"

foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![string match u_clock_divider/* [$inst getName]]} {
    error "[$inst getName] was not swapped"
  }
}

write_db $build/4_scan.odb
