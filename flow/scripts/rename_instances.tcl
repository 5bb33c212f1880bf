# Instances named as a net take the suffix _cell, so that SPEF readers and Yosys tell them from
# the net (flow/nae_tile/rename.tcl says why). Nets, ports and wires are unchanged.
#
#   RENAME_DB_IN   database to read
#   RENAME_DB_OUT  database to write
read_db $::env(RENAME_DB_IN)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    if {[$block findInst ${name}_cell] ne "NULL"} {
      error "${name}_cell exists already"
    }
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "renamed $renamed instances named as a net"
write_db $::env(RENAME_DB_OUT)
