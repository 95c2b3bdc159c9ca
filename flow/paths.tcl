# ==============================================================
# paths.tcl
# Worst setup and hold paths of a routed database
# ==============================================================

# One corner and one mode a session, because several corners in one
# session mix their clock latencies.
set build_dir  $::env(BUILD_DIR)
set start_db   $::env(PATHS_DB)
set mode       $::env(PATHS_MODE)
set corner     [string tolower $::env(PLACE_CORNERS)]
set count      $::env(PATHS_COUNT)
source flow/load.tcl

if {[llength $corner] != 1} {
  puts "paths: one corner a session, not '$corner'"
  exit 1
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# in shift scan_en is left free, as in the shift repair, and the gated
# registers stay timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(PATHS_OUT).spef
write_spef $spef
read_spef -corner $corner $spef

# Reports
set check [expr {$corner eq "ss" ? "max" : "min"}]
set report $::env(PATHS_OUT).rpt
puts "paths: $start_db, mode $mode, corner $corner, [expr {$check eq "max" ? "setup" : "hold"}]"
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 \
  -format end > $report
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
file delete $spef
puts [exec head -40 $report]
