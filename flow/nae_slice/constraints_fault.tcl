# reads a damaged copy of the constraints (SDC) the way the stages do, which must stop with an error
source flow/nae_slice/setup.tcl
source flow/scripts/checks.tcl

read_db $build/4_scan.odb
read_constraints $::env(SDC)
unconstrained_endpoints
