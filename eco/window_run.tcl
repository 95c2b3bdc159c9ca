# ==============================================================
# window_run.tcl
# Window routing of listed nets on a database
# ==============================================================

read_db $::env(WINDOW_DB)
source [file join [file dirname [file normalize [info script]]] window_route.tcl]
set block [ord::get_db_block]

set stream [open $::env(WINDOW_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "window: no net $name in $::env(WINDOW_DB)"
  }
  lappend nets $net
}

window_route $nets $::env(WINDOW_FOLDER)
write_db $::env(WINDOW_OUT)
