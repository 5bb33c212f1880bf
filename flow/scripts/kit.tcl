set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty -corner slow $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    read_liberty -corner fast $nldm/asap7sc7p5t_${group}_${vt}_FF_nldm_${stamp}.lib.gz
  }
  read_liberty -corner slow $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty -corner fast $nldm/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
