# ==============================================================
# eco_swap_shift.tcl
# Shift-mode hold guard of the threshold ECO
# ==============================================================

# eco_swap.tcl judges hold in func alone. In shift the test clock runs
# through all three trees at once, so a faster cell or register can
# shorten a scan path between trees that func does not time. This
# session times shift as groute_shift.tcl repairs it (scan_en free, so
# that the gated registers are timed), on the wires that eco_swap.tcl
# extracted, and gives every swapped cell on a shift path below the
# hold floor at the fast corner its old master back.

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_3_eco.odb
source flow/load.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
eco_read_spef $build_dir/7_3_eco.spef

set slow [lindex $corners 0]
set fast [lindex $corners end]
set hold_floor $::env(ECO_SWAP_HOLD_FLOOR)

# Endpoints fetched at most by one search, above the block's 46,284; a
# search that fills it stops the session rather than drop endpoints.
set path_cap 200000
proc check_cap {ends} {
  if {[llength $ends] >= $::path_cap} {
    error "[llength $ends] endpoints reach the search's cap of $::path_cap"
  }
}

# The swaps that eco_swap.tcl made, as instance name and old master
set swapped [dict create]
set stream [open $report_dir/eco_swap.list]
# Database names keep their backslashes, so a line is split at its
# space and never read as a Tcl list.
foreach line [split [read $stream] \n] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] == 2} {
    dict set swapped [lindex $fields 0] [lindex $fields 1]
  } elseif {[string trim $line] ne ""} {
    error "eco_swap.list: unreadable line '$line'"
  }
}
close $stream

proc worst {min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set log [open $report_dir/eco_swap_shift.rpt w]
proc note {args} {
  global log
  set text [format {*}$args]
  puts $log $text
  puts "eco_swap_shift: $text"
}

note "start: %d swapped cells; shift setup %s ps at %s, hold %s ps at %s" \
  [dict size $swapped] [worst max $slow] $slow [worst min $fast] $fast

set block [ord::get_db_block]
set reverted 0
set ends [find_timing_paths -path_delay min -corner $fast -group_path_count $path_cap \
            -endpoint_path_count 1 -slack_max $hold_floor]
check_cap $ends
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $swapped $name]} {
      if {[$block findInst $name] eq "NULL"} {
        error "swapped cell $name is not in the database"
      }
      eco_set_master [$block findInst $name] [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
      puts $log "  reverted $name"
    }
  }
}
if {$reverted > 0} { eco_reload_parasitics }
note "hold: %d shift endpoints below %s ps at %s, %d swaps reverted" \
  [llength $ends] $hold_floor $fast $reverted
note "end: %d cells stay SLVT; shift setup %s ps at %s, hold %s ps at %s" \
  [dict size $swapped] [worst max $slow] $slow [worst min $fast] $fast
close $log

write_db $build_dir/7_3_eco.odb
