# Timing of the patched top (REPORT_DB, the last ECO round's database) in one mode at one corner, with that corner's libraries
# alone and the ECO's own extraction, as a quick look before the sign-off run. It is no sign-off:
# `signoff run` judges the final layout.
#
#   REPORT_DB      database to read
#   REPORT_MODE    func or shift
#   REPORT_CORNER  SS, TT or FF
source flow/scripts/checks.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set build $::env(BUILD)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(TILE_SLICE_VIEWS)/nae_slice_${corner}.lib
read_db $::env(REPORT_DB)
# parasitics before constraints, since the port budgets read the clock arrivals
read_spef $build/eco_after.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? "constraints/nae_tile.sdc" : "constraints/nae_tile_shift.sdc"}]
puts "ECO report: mode $mode, corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay min -digits 1 -fields {slew cap}
