# Edits of the ECO round, called by the list that flow/nae_tile/eco_slow.tcl writes and
# sourced by both sessions of the round (flow/nae_tile/eco_slow.tcl, flow/nae_tile/eco.tcl).
# A name that the database lacks stops the session.

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# a buffer between a net's driver and all its loads, placed at (x, y) in database units; the loads
# keep the net, and the driver drives the new net to the buffer
proc eco_buffer_net {net_name master_name x y inst_name new_net_name} {
  set block [ord::get_db_block]
  set net [eco_find_net $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO: net $net_name has no cell driver"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$block findInst $inst_name] ne "NULL" || [$block findNet $new_net_name] ne "NULL"} {
    error "ECO: $inst_name or $new_net_name exists already"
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
proc eco_swap {inst_name master_name} {
  set inst [eco_find_inst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "ECO: $inst_name cannot take $master_name"
  }
}

# one clock buffer between a clock pin and its net, placed at (x, y) in database units: the wire
# from the net's driver to a far pin is split at (x, y), so that each half sees a quarter of its RC
proc eco_clock_split {inst_name pin_name master_name x y} {
  set block [ord::get_db_block]
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin_name is not connected"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  regsub -all {[^A-Za-z0-9]} $inst_name _ base
  set name clock_split_$base
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "ECO: $name exists already"
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# a chain of count buffers between a clock pin and its net, at the pin's cell; the names follow
# the cell's, with every character that is not a letter or a digit made an underscore. A buffer's
# output net takes a name of its own, since a SPEF reader takes the nodes of a net named as an
# instance for that instance's pins
proc eco_clock_delay {inst_name pin_name count master_name} {
  set block [ord::get_db_block]
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin_name is not connected"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  regsub -all {[^A-Za-z0-9]} $inst_name _ base
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_${base}_$index
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      error "ECO: $name exists already"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}
