# run by scripts/ir_instances.py; without IR_SOURCES each net is fed at its block pins
set out $::env(IR_OUT)
file mkdir $out

if {[catch {

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline and macro placement, in um
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}
set blocks [open $out/blocks.tsv w]
puts $blocks [join [list die [$block getName] - {*}[microns [$block getDieArea]]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $blocks [join [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[microns [$inst getBBox]]] \t]
  }
}
close $blocks

# layer resistance
# No Liberty is read, because psm would then add a default-activity power of its own to every
# cell. set_layer_rc needs Liberty units, so the kit's figures are set on the layers directly:
# kOhm per um times the layer's width gives ohms per square, and kOhm per cut gives ohms.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set kit_rc [read $rc_file]
close $rc_file
set per_um {}
set per_cut {}
foreach line [split $kit_rc \n] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_um $layer $value
  } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_cut $layer $value
  }
}

# M8 and M9 carry only supply and have no figure in the kit, so they take 0.01 kOhm per um
dict set per_um M8 0.01
dict set per_um M9 0.01
dict set per_cut V9 [dict get $per_cut V8]

dict for {layer value} $per_um {
  set object [$tech findLayer $layer]
  $object setResistance [expr {$value * 1000.0 * [$object getWidth] / $dbu}]
}
dict for {layer value} $per_cut {
  [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
}

# instance power
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set power_file [open $::env(IR_POWER)]
set count 0
set missing 0
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
  incr count
}
close $power_file
puts "power set on $count instances"
if {$missing > 0} {
  error "$missing instances of the power table are not in the database"
}

# supplies
set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# solve each rail
foreach net {VDD VSS} {
  set arguments [list -net $net -voltage_file $out/$net.voltage.csv]
  if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set top_layer ""
    set top_level 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          set top_level [$layer getRoutingLevel]
          set top_layer [$layer getName]
        }
      }
    }
    # psm feeds a source file only on the net's highest layer
    if {$top_layer ne $::env(IR_SOURCE_LAYER)} {
      error "$net ends on $top_layer, but its sources lie on $::env(IR_SOURCE_LAYER)"
    }
    lappend arguments -vsrc $::env(IR_SOURCES)/$net.vsrc
  }
  analyze_power_grid {*}$arguments
}

} message]} {
  puts "error: $message"
  exit 1
}
puts "ir session finished"
