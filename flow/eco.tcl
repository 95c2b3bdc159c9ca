# ==============================================================
# eco.tcl
# Shift-mode hold repair and routing of the ECO
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_3_eco_func.odb
source flow/load.tcl
source flow/eco_common.tcl

# In shift the test clock reaches all three trees at once. The clock
# gates' test enable is left free, because OpenSTA passes no edge
# through a gate whose enable is held at 1, and the data pins of the
# scan flops are timed as sign-off times them.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
                   -clock  $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_ADJUSTMENT)

eco_parasitics $build_dir/eco_shift.spef
report_worst_slack -min -digits 1

global_route -start_incremental
eco_snapshot

# The nets that the functional session changed are touched again, so
# that the incremental router takes them up.
foreach net [eco_nets] {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $net
      break
    }
  }
}

unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(REPAIR_HOLD_CELLS)

eco_legalize
eco_mark

# Nets of new, resized and moved cells lose their wires and are routed
# again.
set touched 0
foreach net [eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires of $touched nets removed"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect

write_db $build_dir/7_3_eco.odb
