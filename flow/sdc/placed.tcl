# Netlist and placement parasitics of a placed level, for the check of the standalone SDC before
# a routed layout exists (CI has the placed slice). The database itself is left as it is.
source flow/sdc/session.tcl
source flow/scripts/netlist.tcl
set slice_lib ""
if {[info exists ::env(SDC_SLICE_LIB)]} {
  set slice_lib $::env(SDC_SLICE_LIB)
}
read_corner SS [file rootname $::env(SDC_SPEF)].liberty $slice_lib
read_db [need $::env(SDC_DB)]

# The final stage removes the tie cells that held scan_out low before stitching, and so does this
# session. Left in, their dead nets would be written under the ports' names, shorting each port
# to its tie cell.
set loose {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_out* [string map {\\ ""} [$net getName]]]} {
    lappend loose $net
  }
}
remove_dead_drivers $loose

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SDC_SPEF)

set physical {TAPCELL_ASAP7_75t_R}
foreach flavour {L R SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $::env(SDC_NETLIST)
