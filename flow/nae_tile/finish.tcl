source flow/nae_tile/setup.tcl
source flow/scripts/checks.tcl
source flow/scripts/cuts.tcl

read_db $build/11_levels.odb

# instances named as a net
# flow/nae_tile/rename.tcl renames those of the stages before the ECO; the ECO's own scan-link
# buffers carry their nets' names too (top run 10: the sign-off netlist then stopped Yosys,
# "Cannot add cell eco_scan_link_0_0"), so the pass is made again here. Verilog allows such names,
# but SPEF readers and Yosys do not. The instances take the suffix _cell.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "renamed $renamed instances named as a net"

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each threshold flavour takes fillers of its own implant.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# final database before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

# parasitics, with the kit's cut resistances
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# final timing, each corner with its own annotation
set ::clock_tree_built 1
read_constraints constraints/nae_tile.sdc
unconstrained_endpoints
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
