# ==============================================================
# cts_repair.tcl
# Repair after the tree in functional mode
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/6_2_stitch.odb
source flow/load.tcl

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The flow leaves scan_en free, so that the shift paths inside each
# domain get hold repair with the functional paths.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# ==============================================================
# Electrical and setup repair
# ==============================================================

# repair_design skips nets that case analysis holds constant, and the
# fan-out of test_mode is constant in both modes, so its case is lifted
# for the call (r08: 0.379 ns at SS on its loads once routed).
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)

# ==============================================================
# Hold repair
# ==============================================================

# Hold buffers are the kit's delay cells, which the flow otherwise
# keeps out with the other weak cells.
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTIL)
set_dont_use $::env(REPAIR_HOLD_CELLS)

detailed_placement
check_placement -verbose

write_db $build_dir/6_3_func.odb
