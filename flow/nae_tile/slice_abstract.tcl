set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set views $::env(BUILD)/slice

# one corner a session, because a view written with several loaded takes the slow clock-to-output
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}

read_db build/nae_slice/6_placed.odb
source $platform/setRC.tcl
estimate_parasitics -placement

# model constraints
# the slice's own SDC is not used here: its driving cell would be counted into every arc
create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the fakerams have only a typical view and need 10%, of which the top's derate of the model gives 5%
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_*]

write_timing_model -library_name nae_slice_$process -cell_name nae_slice $views/nae_slice_$process.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/nae_slice.lef
  set count [open $views/instances.txt w]
  puts $count [llength [[ord::get_db_block] getInsts]]
  close $count
}
