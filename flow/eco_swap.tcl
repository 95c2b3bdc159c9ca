# ==============================================================
# eco_swap.tcl
# Threshold-voltage ECO on the routed database
# ==============================================================

# The kit's LVT, RVT and SLVT twins of a cell have the same outline and
# the same pin shapes; only the threshold implant differs. Swapping a
# cell to its SLVT twin therefore changes no wire and needs no routing,
# only a new GDS. This stage takes what detailed routing left of func
# setup at SS and of signal slew, on wires extracted as sign-off extracts
# them, and changes nothing else.

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_2_route.odb
source flow/load.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

set slow [lindex $corners 0]
set fast [lindex $corners end]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_floor   $::env(ECO_SWAP_HOLD_FLOOR)
set max_rounds   $::env(ECO_SWAP_ROUNDS)

# Endpoints fetched at most by one search, above the block's 46,284; a
# search that fills it stops the session rather than drop endpoints.
set path_cap 200000
proc check_cap {ends} {
  if {[llength $ends] >= $::path_cap} {
    error "[llength $ends] endpoints reach the search's cap of $::path_cap"
  }
}

# The wires as eco_extract.tcl extracted them in a session of its own,
# so that this database keeps the router's patches.
eco_read_spef $build_dir/7_3_eco.spef

set log [open $report_dir/eco_swap.rpt w]
proc note {args} {
  global log
  set text [format {*}$args]
  puts $log $text
  puts "eco_swap: $text"
}

# ==============================================================
# Candidates
# ==============================================================

# A cell is swapped only if it is a cell of the kit in LVT or RVT, drives
# no clock net, and its SLVT twin is allowed. On setup paths registers
# keep their threshold, so that the clock-to-output delays that hold
# repair counted on stay as they are; a register that drives a net over
# the slew limit may take its twin, under the hold check below. Tree
# buffers keep theirs, so that the insertion delays stay matched.
proc twin_of {inst {registers 0}} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return "" }
  if {[$master isSequential] && !$registers} { return "" }
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} { return "" }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $twin]} { return "" }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} { return "" }
  }
  return $twin
}

# Swaps made, by instance name, with the master each had before
set swapped [dict create]

proc swap_inst {inst {registers 0}} {
  global swapped
  set twin [twin_of $inst $registers]
  if {$twin eq ""} { return 0 }
  set name [$inst getName]
  dict set swapped $name [[$inst getMaster] getName]
  eco_set_master $inst $twin
  return 1
}

# Worst slack over every path group at one corner
proc worst {min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc slew_violators {} {
  global report_dir slow
  set file $report_dir/eco_swap_slew.txt
  report_check_types -max_slew -violators -corner $slow > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  return $pins
}

note "start: setup %s ps at %s, hold %s ps at %s, %d slew violators at %s" \
  [worst max $slow] $slow [worst min $fast] $fast [llength [slew_violators]] $slow

# ==============================================================
# Setup
# ==============================================================

# Each round swaps every eligible cell on the worst path to each
# endpoint below the margin, then times again.
set block [ord::get_db_block]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner $slow -group_path_count $path_cap \
              -endpoint_path_count 1 -slack_max $setup_margin]
  check_cap $ends
  if {[llength $ends] == 0} break
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![dict exists $swapped [$inst getName]]} {
        incr count [swap_inst $inst]
      }
    }
  }
  if {$count > 0} { eco_reload_parasitics }
  note "setup round %d: %d endpoints below %s ps, %d cells swapped, setup now %s ps" \
    $round [llength $ends] $setup_margin $count [worst max $slow]
  if {$count == 0} break
}

# ==============================================================
# Slew
# ==============================================================

# The driver of each net whose pin breaks the slew limit takes its SLVT
# twin, which drives harder at the same input capacitance.
for {set round 1} {$round <= $max_rounds} {incr round} {
  set pins [slew_violators]
  if {[llength $pins] == 0} break
  set count 0
  foreach name $pins {
    # The report prints names unescaped, and get_pins reads brackets
    # as a pattern, so they are escaped. A name that is neither a pin
    # nor a port stops the session rather than leave a miss unrepaired.
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} { set object [get_ports -quiet $pattern] }
    if {$object eq ""} { error "slew report names $name, found neither as pin nor as port" }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction==output"] {
      if {[$driver is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL" && ![dict exists $swapped [$inst getName]]} {
        incr count [swap_inst $inst 1]
      }
    }
  }
  if {$count > 0} { eco_reload_parasitics }
  note "slew round %d: %d pins over the limit, %d drivers swapped" $round [llength $pins] $count
  if {$count == 0} break
}

# ==============================================================
# Hold
# ==============================================================

# A faster cell shortens the short paths through it too. Any swapped
# cell on a path below the hold floor at the fast corner gets its old
# master back.
set reverted 0
set ends [find_timing_paths -path_delay min -corner $fast -group_path_count $path_cap \
            -endpoint_path_count 1 -slack_max $hold_floor]
check_cap $ends
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $swapped $name]} {
      eco_set_master [$block findInst $name] [dict get $swapped $name]
      dict unset swapped $name
      incr reverted
    }
  }
}
if {$reverted > 0} { eco_reload_parasitics }
note "hold: %d endpoints below %s ps at %s, %d swaps reverted" \
  [llength $ends] $hold_floor $fast $reverted

# ==============================================================
# Result
# ==============================================================

note "end: %d cells swapped to SLVT; setup %s ps at %s, hold %s ps at %s, %d slew violators at %s" \
  [dict size $swapped] [worst max $slow] $slow [worst min $fast] $fast [llength [slew_violators]] $slow
set list [open $report_dir/eco_swap.list w]
dict for {name master} $swapped {
  puts $log "  $name $master -> [[[$block findInst $name] getMaster] getName]"
  puts $list "$name $master"
}
close $list
close $log

write_db $build_dir/7_3_eco.odb
