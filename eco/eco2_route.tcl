# ==============================================================
# eco2_route.tcl
# Window routing of the nets ECO 2 changed
# ==============================================================

read_db $::env(ECO2_CHANGE_DB)
source eco/window_route.tcl
set block [ord::get_db_block]

set stream [open $::env(ECO2_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream

# Every changed net loses its wires, so that no wire stays on a cut
# tie connection, and is routed again whole.
set nets {}
set removed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  lappend nets $net
}
puts "eco2: wires of $removed of [llength $nets] nets removed"

window_route $nets $::env(ECO2_WINDOW_FOLDER)
check_placement -verbose
write_db $::env(ECO2_ROUTE_DB)
