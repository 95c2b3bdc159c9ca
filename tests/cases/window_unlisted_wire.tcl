# ==============================================================
# window_unlisted_wire.tcl
# Deliberate fault: a net outside the list loses its wire
# ==============================================================

# openroad -exit tests/cases/window_unlisted_wire.tcl, with FAULT_DB
# naming the database to damage in place and FAULT_NETS the list of
# changed nets. Run on a window route's start, eco/window_run.tcl must
# then stop before routing; run on its result, eco/window_compare.tcl
# must count the net.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set stream [open $::env(FAULT_NETS)]
set listed [split [string trim [read $stream]] \n]
close $stream

# The victim is a routed net on a cell of the first listed net, so that
# it lies in that net's window.
set victim NULL
foreach iterm [[$block findNet [lindex $listed 0]] getITerms] {
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getName] ni $listed} {
      set victim $net
      break
    }
  }
  if {$victim ne "NULL"} break
}
if {$victim eq "NULL"} {
  error "no routed net beside [lindex $listed 0] in $::env(FAULT_DB)"
}

odb::dbWire_destroy [$victim getWire]
puts "wire removed: [$victim getName]"

write_db $::env(FAULT_DB)
