# ==============================================================
# finish.tcl
# Final database and netlist
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_2_route.odb
source flow/load.tcl

global_connect
write_db  $build_dir/final.odb
write_verilog -remove_cells $::env(FINISH_PHYSICAL_CELLS) $build_dir/final.v
