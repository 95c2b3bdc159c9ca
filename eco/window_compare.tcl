# ==============================================================
# window_compare.tcl
# Nets whose wiring differs between two databases
# ==============================================================

# COMPARE_START and COMPARE_RESULT name the databases, COMPARE_NETS a file
# of the changed nets, which are left out.
read_db $::env(COMPARE_START)
source [file join [file dirname [file normalize [info script]]] window_route.tcl]
set block [ord::get_db_block]

set result_db [odb::dbDatabase_create]
odb::read_db $result_db $::env(COMPARE_RESULT)
set result_block [[$result_db getChip] getBlock]

set stream [open $::env(COMPARE_NETS)]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set changed $name 1
}
close $stream

set differ {}
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  incr count
  set other [$result_block findNet $name]
  if {$other eq "NULL" || [window_net_text $net] ne [window_net_text $other]} {
    lappend differ $name
  }
}
foreach net [$result_block getNets] {
  set name [$net getName]
  if {![dict exists $changed $name] && [$block findNet $name] eq "NULL"} {
    lappend differ $name
  }
}

puts "window_compare: nets outside the change with other wiring: [llength $differ] of $count"
foreach name [lrange $differ 0 19] {
  puts "window_compare: other wiring on $name"
}
if {$differ ne {}} {
  error "window_compare: failed"
}
