# ==============================================================
# eco2_timing.tcl
# Slack of ECO 2's paths, one corner and mode
# ==============================================================

set start_db $::env(ECO2_TIMING_DB)
set spef     $::env(ECO2_SPEF)
set mode     $::env(ECO2_MODE)
set report   $::env(ECO2_TIMING_REPORT)
source flow/load.tcl

# The kit's rules hold one corner, so the wires are extracted once and
# read into each corner's session.
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
set corner [string tolower $::env(PLACE_CORNERS)]
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set stream [open $report w]
proc line {args} {
  global stream
  puts $stream [format {*}$args]
  puts [format {*}$args]
}

set check [expr {$corner eq "ff" ? "min" : "max"}]
line "corner %s, mode %s, %s paths" $corner $mode [expr {$check eq "min" ? "hold" : "setup"}]
line "worst slack of the block: %.1f ps" [expr {[sta::worst_slack_cmd $check] * 1e12}]

# Used spares and the pins the change rewired
set spare_stream [open $::env(ECO2_SPARES)]
gets $spare_stream
set spares {}
while {[gets $spare_stream row] >= 0} {
  lappend spares [lindex [split $row \t] 0]
}
close $spare_stream

proc keep_worst {endpoint slack} {
  global seen
  if {![dict exists $seen $endpoint] || $slack < [dict get $seen $endpoint]} {
    dict set seen $endpoint $slack
  }
}

# Endpoints reached through the used spares, and the D pins that the
# change rewired, which release 1.2's database has too
set seen {}
foreach spare $spares {
  foreach pin [get_pins -quiet $spare/*] {
    if {[get_property $pin direction] ne "output"} continue
    foreach path [find_timing_paths -through $pin -path_delay $check -group_path_count 50 -endpoint_path_count 1] {
      keep_worst [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
}
set rewired {}
foreach cell [get_cells -quiet {u_egress_control.u_ramp.engine_state* u_egress_control.u_config.entry_data*}] {
  set name [get_full_name $cell]
  if {[regexp {engine_state\[\d\]\[0\]\$|entry_data\[\d\]\[3\]\$} $name]} {
    lappend rewired [get_pins [string map {"[" "\\[" "]" "\\]"} $name]/D]
  }
}
if {[llength $rewired] != 8} {
  error "eco2: [llength $rewired] rewired D pins found, 8 expected"
}
foreach pin $rewired {
  foreach path [find_timing_paths -to $pin -path_delay $check] {
    keep_worst [get_full_name $pin] [get_property $path slack]
  }
}

line "\n%-60s %10s" "endpoint through the change" "slack (ps)"
set ordered [lsort -real -index 1 [lmap {endpoint slack} $seen {list $endpoint $slack}]]
foreach item $ordered {
  lassign $item endpoint slack
  line "%-60s %10.1f" $endpoint $slack
}

line "\nworst path through the change"
if {[llength $ordered]} {
  set endpoint [lindex $ordered 0 0]
  set pin [get_pins [string map {"[" "\\[" "]" "\\]"} $endpoint]]
  report_checks -path_delay $check -to $pin -fields {cap slew fanout} -digits 1 > $report.path
}
close $stream

# Worst paths of the block, for comparison with release 1.2
report_checks -path_delay $check -group_path_count 3 -fields {cap slew fanout} -digits 1 > $report.block
