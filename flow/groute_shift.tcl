# ==============================================================
# groute_shift.tcl
# Shift-mode repair and final global routing
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_1_groute.odb
source flow/load.tcl

# In shift, test_mode bypasses the reset synchronizers, so the reset
# ports reach the functional registers through their whole next-state
# logic within one core period. Func repair never sees these paths.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
set_dont_use $::env(REPAIR_HOLD_CELLS)

# Shift repair resizes gates, so the electrical repair runs again.
# repair_design skips nets that case analysis holds constant, and the
# fan-out of test_mode is constant in both modes, so its case is lifted
# for the call (r08: 0.379 ns at SS on its loads once routed).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
set_case_analysis 1 [get_ports test_mode]
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_shift_electrical.rpt

# ==============================================================
# Global routing
# ==============================================================

# The routes are made again for the whole block, so that every guide
# matches the final placement.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
                   -clock  $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 \
  -congestion_report_file $report_dir/congestion_final.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/7_1_routes.odb
