# ==============================================================
# floorplan_planned_over.tcl
# Deliberate fault: planned cell area raised by 5%
# ==============================================================

# openroad -exit tests/cases/floorplan_planned_over.tcl, with FAULT_DB
# naming the placed database to damage in place.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Five percent of the planned cell area is about two points of
# utilization, beyond the band of a frozen outline.
set property [odb::dbDoubleProperty_find $block planned_cell_area_um2]
if {$property eq "NULL"} {
  error "no planned cell area in $::env(FAULT_DB)"
}
set planned [$property getValue]
$property setValue [expr {$planned * 1.05}]
puts [format "planned cell area %.1f um2 raised to %.1f um2" $planned [$property getValue]]

write_db $::env(FAULT_DB)
