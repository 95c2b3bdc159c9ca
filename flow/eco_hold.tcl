# ==============================================================
# eco_hold.tcl
# Hold repair at the fast corner alone, one mode a session
# ==============================================================

# The port delays count from the register clock pin that the sign-off
# tool's at_mean_arrival names. With both corners loaded it names the
# pin nearest the mean at both at once, and with FF alone the pin
# nearest the FF mean, as sign-off reads each corner. In r17 the output
# ports fab_tx_cell read hold +10 ps or more in the two-corner sessions
# and down to -1.5 ps with FF alone. So hold is repaired here once more
# with FF alone loaded, in func and then in shift. Setup at SS is not
# timed in this session; the sign-off run judges it.

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set mode       $::env(ECO_HOLD_MODE)
set start_db   $build_dir/[expr {$mode eq "func" ? "7_3_eco_func.odb" : "7_3_eco_hold.odb"}]
source flow/load.tcl
source flow/eco_common.tcl

if {$corners ne "ff"} {
  error "eco_hold: the session must load FF alone, not '$corners'"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
} else {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

remove_fillers
eco_snapshot

# The routed wires as flow/eco_extract.tcl extracted them. Cells that
# earlier ECO sessions added have no wires yet and are timed on the
# wire load model.
eco_read_spef $build_dir/7_3_eco.spef
report_worst_slack -min -digits 1

unset_dont_use $::env(REPAIR_HOLD_CELLS)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
              -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)} message]} {
  puts "eco_hold: hold repair stopped ($message)"
}
set_dont_use $::env(REPAIR_HOLD_CELLS)
report_worst_slack -min -digits 1

eco_legalize
eco_mark

write_db $build_dir/7_3_eco_hold.odb
