# ==============================================================
# groute.tcl
# Global routing and repair on routed wires
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/6_3_cts_repair.odb
source flow/load.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# ==============================================================
# Global routing
# ==============================================================

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
                   -clock  $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# Most of the first detailed-routing markers of r06 were on M2 and M3,
# under pin access, while M5 to M7 carried little. Derating the lower
# layers more moves wires upward before the detailed router sees them.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ==============================================================
# Repair on global routes
# ==============================================================

global_route -start_incremental
# repair_design skips nets that case analysis holds constant, and the
# fan-out of test_mode is constant in both modes, so its case is lifted
# for the call (r08: 0.379 ns at SS on its loads once routed).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
set_dont_use $::env(REPAIR_HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

write_db $build_dir/7_1_groute.odb
