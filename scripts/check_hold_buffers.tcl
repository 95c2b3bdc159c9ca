# ==============================================================
# check_hold_buffers.tcl
# Hold-buffer area by domain pair and macro
# ==============================================================

# openroad -exit scripts/check_hold_buffers.tcl, with CHECK_DB naming
# the database, REPORT_DIR the folder for check_hold_buffers.rpt, and
# the libraries and corners that flow/load.tcl reads.

# ==============================================================
# Targets
# ==============================================================

set target_share 10.0

set failures 0
set lines    {}

proc line {args} {
  global lines
  set text [format {*}$args]
  puts $text
  lappend lines $text
}

proc result {passed name detail} {
  global failures
  if {$passed} {
    line "PASS  %-26s %s" $name $detail
  } else {
    line "FAIL  %-26s %s" $name $detail
    incr failures
  }
}

proc finish {} {
  global failures lines
  set verdict [expr {$failures ? "HOLD BUFFER CHECK FAIL ($failures)" : "HOLD BUFFER CHECK PASS"}]
  if {![info exists ::env(REPORT_DIR)]
      || [catch {file mkdir $::env(REPORT_DIR); open $::env(REPORT_DIR)/check_hold_buffers.rpt w} report]} {
    puts "FAIL  report                     cannot write check_hold_buffers.rpt in REPORT_DIR"
    set verdict "HOLD BUFFER CHECK FAIL ([incr failures])"
  } else {
    puts $report [join $lines \n]
    puts $report $verdict
    close $report
  }
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

# A run that stops on a tool error leaves no report, rather than the last one.
if {[info exists ::env(REPORT_DIR)]} {
  file delete -force $::env(REPORT_DIR)/check_hold_buffers.rpt
}

# A limit may be tightened through the environment, never loosened.
proc limit {name value} {
  if {![info exists ::env($name)]} {
    return $value
  }
  set wanted $::env($name)
  if {![string is double -strict $wanted] || $wanted > $value} {
    result 0 "limit $name" "$wanted refused, since a limit may only be tightened from $value"
    return $value
  }
  line "NOTE  %-26s %s" "limit $name" "tightened from $value to $wanted"
  return $wanted
}

set share_limit [limit CHECK_HOLD_PCT $target_share]

# ==============================================================
# Design and constraints
# ==============================================================

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  result 0 database "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {given in CHECK_DB}}]"
  finish
}
set start_db $::env(CHECK_DB)
source flow/load.tcl
line "database  %s (written %s)" $start_db [clock format [file mtime $start_db] -format "%Y-%m-%d %H:%M"]

# Functional mode with the tree built. Domains follow from the network
# and the clocks alone, so no parasitics are needed.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ==============================================================
# Standard-cell area
# ==============================================================

# Macros, taps, fillers and decaps are no standard cells of the budget.
set excluded_types {BLOCK BLOCK_BLACKBOX BLOCK_SOFT CORE_WELLTAP CORE_SPACER
                    ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# repair_timing -hold names its buffers hold*, and so do the ECO's
# delay cells.
set cell_area  0.0
set cells      0
set excluded   {}
set hold_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] in $excluded_types || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict incr excluded $name
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    lappend hold_insts $inst
  }
}

# ==============================================================
# Domain pairs
# ==============================================================

# Launch domain of a start point: an input port, or the clock at a
# register or macro clock pin.
proc launch_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  return [expr {[llength $clocks] ? $clocks : "unclocked"}]
}

# Capture domain of an end point: an output port, or the clock of the
# pin that its setup and hold checks refer to.
proc capture_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set clocks {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {setup hold recovery removal}} {
        foreach clock [get_property [$edge from_pin] clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
    $edges finish
  }
  set clocks [lsort -unique $clocks]
  return [expr {[llength $clocks] ? $clocks : "unclocked"}]
}

# {key {buffers area}}
proc tally {table key area} {
  upvar #0 $table entries
  lassign [expr {[dict exists $entries $key] ? [dict get $entries $key] : {0 0.0}}] count sum
  dict set entries $key [list [incr count] [expr {$sum + $area}]]
}

set hold_area 0.0
set masters   {}
set pairs     {}
set by_macro  {}
set lone      0
foreach inst $hold_insts {
  set master [$inst getMaster]
  set area   [area_of $master]
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]

  set cell    [get_cells [$inst getName]]
  set inputs  [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set starts  [get_fanin -to $inputs -startpoints_only -flat]
  set ends    [get_fanout -from $outputs -endpoints_only -flat]

  set launches {}
  foreach pin $starts {
    lappend launches {*}[launch_of $pin]
  }
  set captures {}
  set served_macros {}
  foreach pin $ends {
    lappend captures {*}[capture_of $pin]
    if {![$pin is_top_level_port]} {
      set owner [[sta::sta_to_db_pin $pin] getInst]
      if {[[$owner getMaster] isBlock]} {
        lappend served_macros [$owner getName]
      }
    }
  }
  if {![llength $launches]} { set launches none }
  if {![llength $captures]} { set captures none }
  if {$launches eq "none" || $captures eq "none"} {
    incr lone
  }

  foreach launch [lsort -unique $launches] {
    foreach capture [lsort -unique $captures] {
      tally pairs "$launch -> $capture" $area
    }
  }
  foreach macro [lsort -unique $served_macros] {
    tally by_macro $macro $area
  }
}

# ==============================================================
# Report
# ==============================================================

line ""
line "Standard cells: %d cells, %.1f um2. Excluded masters (macros, taps, fillers, decaps):" $cells $cell_area
foreach name [lsort [dict keys $excluded]] {
  line "  %-34s %8d" $name [dict get $excluded $name]
}

line ""
line "Hold buffers (hold*) by master:"
line "  %-34s %8s %10s" master count "area um2"
foreach name [lsort [dict keys $masters]] {
  set count [dict get $masters $name]
  line "  %-34s %8d %10.2f" $name $count [expr {$count * [area_of [[ord::get_db] findMaster $name]]}]
}
if {![dict size $masters]} {
  line "  none"
}

proc share {area} {
  global cell_area
  return [expr {100.0 * $area / max($cell_area, 1e-9)}]
}

# A buffer between several domain pairs or macros is listed under each,
# so these tables add up to more than the total.
line ""
line "By domain pair, launch -> capture (a buffer serving several pairs is listed under each):"
line "  %-30s %8s %10s %8s" pair buffers "area um2" "% cells"
foreach pair [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $pair] count area
  line "  %-30s %8d %10.2f %8.2f" $pair $count $area [share $area]
}
if {![dict size $pairs]} {
  line "  none"
}

line ""
line "By macro, for buffers with an end point on a macro pin:"
line "  %-52s %8s %10s %8s" macro buffers "area um2" "% cells"
foreach macro [lsort [dict keys $by_macro]] {
  lassign [dict get $by_macro $macro] count area
  line "  %-52s %8d %10.2f %8.2f" $macro $count $area [share $area]
}
if {![dict size $by_macro]} {
  line "  none"
}
line ""

# ==============================================================
# Judgement
# ==============================================================

result [expr {$cells > 0}] "standard cells" [format "%d cells, %.1f um2" $cells $cell_area]

# Hold repair always leaves buffers on this block, so none at all means
# that repair has not run or named them otherwise.
result [expr {[llength $hold_insts] > 0}] "hold buffers found" \
  "[llength $hold_insts] instances named hold*, $lone without a start or an end point"

set measured [share $hold_area]
result [expr {[llength $hold_insts] > 0 && $measured < $share_limit}] "hold buffer area" \
  [format "%.1f um2, %.2f%% of standard-cell area, under %.1f%%" $hold_area $measured $share_limit]

finish
