source flow/nae_tile/setup.tcl

read_db $build/9_hold.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

detailed_route \
  -output_drc $build/reports/drt_violations.rpt -verbose 1

write_db $build/10_route.odb
