# Edits of the second ECO round, called by the list that flow/nae_tile/eco2_slow.tcl writes and
# sourced by both sessions of the round (flow/nae_tile/eco2_slow.tcl, flow/nae_tile/eco2.tcl).
# A name that the database lacks stops the session.

proc eco2_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO2: no net $name"
  }
  return $net
}

proc eco2_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO2: no instance $name"
  }
  return $inst
}

# a buffer between a net's driver and all its loads, placed at (x, y) in database units; the loads
# keep the net, and the driver drives the new net to the buffer
proc eco2_buffer_net {net_name master_name x y inst_name new_net_name} {
  set block [ord::get_db_block]
  set net [eco2_find_net $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO2: net $net_name has no cell driver"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO2: no master $master_name"
  }
  if {[$block findInst $inst_name] ne "NULL" || [$block findNet $new_net_name] ne "NULL"} {
    error "ECO2: $inst_name or $new_net_name exists already"
  }
  set buffer [odb::dbInst_create $block $master $inst_name]
  set new_net [odb::dbNet_create $block $new_net_name]
  $driver disconnect
  $driver connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# a cell of the same function in another drive strength or threshold voltage
proc eco2_swap {inst_name master_name} {
  set inst [eco2_find_inst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO2: no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "ECO2: $inst_name cannot take $master_name"
  }
}
