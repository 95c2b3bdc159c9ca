# ==============================================================
# hold_buffers_spare_named.tcl
# Deliberate fault: a delay cell on a hold path named as a spare
# ==============================================================

# openroad -exit tests/cases/hold_buffers_spare_named.tcl, with FAULT_DB
# naming the database to damage in place.

# The hold-buffer check sets spare_* cells apart from its census. A
# delay cell that serves a path, renamed spare_*, must fail it rather
# than leave the census unseen.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set renamed {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set old [$inst getName]
  $inst rename spare_fault_$old
  lappend renamed $old
  break
}
if {![llength $renamed]} {
  error "no delay cell with a load in $::env(FAULT_DB)"
}
puts "renamed: $renamed"

write_db $::env(FAULT_DB)
