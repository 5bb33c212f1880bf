source flow/nae_slice/setup.tcl

read_db $build/9_grt.odb
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $build/reports

detailed_route \
  -output_drc $build/reports/drt_violations.rpt -verbose 1

write_db $build/10_route.odb
