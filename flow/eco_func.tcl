# ==============================================================
# eco_func.tcl
# Functional-mode repair on the routed database
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_2_route.odb
source flow/load.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

remove_fillers
eco_snapshot

# The routed wires as flow/eco_extract.tcl extracted them in a session of
# its own: extract_parasitics here would drop the router's patches from
# the database that this session writes.
eco_read_spef $build_dir/7_3_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================
# Repair
# ==============================================================

# Setup is repaired by sizing and threshold swaps only, so that no new
# net has to find room among the routed wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

# The buffer limit stops repair with RSZ-0060. The delay cells placed up
# to then are kept, and the rest is left to the next run.
unset_dont_use $::env(REPAIR_HOLD_CELLS)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
              -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)} message]} {
  puts "eco: hold repair stopped ($message)"
}
set_dont_use $::env(REPAIR_HOLD_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

eco_legalize
eco_mark

write_db $build_dir/7_3_eco_func.odb
