# ==============================================================
# finish.tcl
# Final database, DEF and extracted timing
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_2_route.odb
source flow/load.tcl

global_connect
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $::env(FINISH_PHYSICAL_CELLS) $build_dir/final.v

# ==============================================================
# Timing on extracted wires
# ==============================================================

set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner [string tolower $::env(PLACE_CORNERS)] {
  puts "corner $corner"
  report_worst_slack -max -digits 1 -corner $corner
  report_worst_slack -min -digits 1 -corner $corner
}
report_tns -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $report_dir/final_hold.rpt
