# ==============================================================
# eco_func.tcl
# Tie cells and functional-mode repair on the routed database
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

# Synthesis maps each constant to one tie cell, whose net then reaches
# across the core with a slew of several ns. Each load gets a tie cell
# of its own.
repair_tie_fanout -separation 0.5 [join $::env(TIE_HIGH) /]
repair_tie_fanout -separation 0.5 [join $::env(TIE_LOW) /]

eco_parasitics $build_dir/eco_func.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(REPAIR_HOLD_CELLS)

eco_legalize
eco_mark

write_db $build_dir/7_3_eco_func.odb
