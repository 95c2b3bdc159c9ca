# ==============================================================
# check_hold_buffers.tcl
# Hold-buffer area by domain pair and macro
# ==============================================================

# openroad -exit scripts/check_hold_buffers.tcl, with CHECK_DB naming
# the database, REPORT_DIR the folder for check_hold_buffers.rpt, and
# the libraries and corners that flow/load.tcl reads. HOLD_REPORT names
# the hand-off copy, which is written only when the check passes.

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

proc write_report {file verdict} {
  global lines
  if {[catch {file mkdir [file dirname $file]; open $file w} channel]} {
    return 0
  }
  puts $channel [join $lines \n]
  puts $channel $verdict
  close $channel
  return 1
}

proc finish {} {
  global failures
  set verdict [expr {$failures ? "HOLD BUFFER CHECK FAIL ($failures)" : "HOLD BUFFER CHECK PASS"}]
  if {![info exists ::env(REPORT_DIR)] || ![write_report $::env(REPORT_DIR)/check_hold_buffers.rpt $verdict]} {
    puts "FAIL  report                     cannot write check_hold_buffers.rpt in REPORT_DIR"
    set verdict "HOLD BUFFER CHECK FAIL ([incr failures])"
  }
  if {[info exists ::env(HOLD_REPORT)] && !$failures && ![write_report $::env(HOLD_REPORT) $verdict]} {
    puts "FAIL  report                     cannot write $::env(HOLD_REPORT)"
    set verdict "HOLD BUFFER CHECK FAIL ([incr failures])"
  }
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

# A run that stops on a tool error or fails leaves no report, rather
# than the last one.
if {[info exists ::env(REPORT_DIR)]} {
  file delete -force $::env(REPORT_DIR)/check_hold_buffers.rpt
}
if {[info exists ::env(HOLD_REPORT)]} {
  file delete -force $::env(HOLD_REPORT)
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

# Functional mode with the tree built. Wires are estimated from
# placement, which is enough to tell which path a cell serves.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
line "corners   %s, mode func, wires estimated from placement" [string tolower $::env(PLACE_CORNERS)]

set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ==============================================================
# Standard cells and delay cells
# ==============================================================

# Macros, taps, fillers and decaps are no standard cells of the budget.
set excluded_types {BLOCK BLOCK_BLACKBOX BLOCK_SOFT CORE_WELLTAP CORE_SPACER
                    ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# repair_timing -hold names its buffers hold*, and so do the ECO's delay
# cells. A kit delay cell (HB*) under any other name counts as well.
set cell_area   0.0
set cells       0
set excluded    {}
set delay_cells {}
set spare_delay_cells 0
set used_spares {}
set busy_spares {}

# A spare delay cell is set apart only while it is idle: its input on a
# net that a tie cell drives, and its output loading nothing. A cell
# named spare_* on a path would otherwise leave the census unseen.
proc spare_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return 0 }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} { return 0 }
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return 0
      }
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] in $excluded_types || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict incr excluded $name
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  # Spare cells (spare_*, flow/spares.tcl) are standard cells of the
  # budget, but their delay cells serve no path until a metal-only
  # change uses them, so they are set apart here; the spare check
  # (scripts/check_spares.tcl) covers their ties and places. A delay
  # cell of a state cluster that a change has wired in counts as a
  # delay cell, and any other busy spare_* delay cell fails below.
  if {[string match spare_* [$inst getName]]} {
    if {[string match HB* $name]} {
      if {[spare_idle $inst]} {
        incr spare_delay_cells
      } elseif {[regexp {^spare_state_\w+_\d+_delay_[01]$} [$inst getName]]} {
        lappend used_spares [$inst getName]
        dict set delay_cells [$inst getName] $inst
      } else {
        lappend busy_spares [$inst getName]
      }
    }
    continue
  }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    dict set delay_cells [$inst getName] $inst
  }
}

# ==============================================================
# Paths served in func
# ==============================================================

# A delay cell is counted once, under the worst hold path through it:
# its launch and capture clocks, and the macro if that path ends on a
# macro pin. The worst hold path of every end point covers nearly every
# cell in one search.
proc end_of {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set owner [[sta::sta_to_db_pin $pin] getInst]
  if {[[$owner getMaster] isBlock]} {
    return [$owner getName]
  }
  return register
}

proc start_of {pin} {
  return [expr {[$pin is_top_level_port] ? "input" : "register"}]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# {cell {mode launch capture slack start end}}
set served {}
proc serve {cell path} {
  global served
  set slack [get_property $path slack]
  if {[dict exists $served $cell] && [lindex [dict get $served $cell] 3] <= $slack} {
    return
  }
  dict set served $cell [list func \
    [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] \
    $slack \
    [start_of [get_property $path startpoint]] \
    [end_of [get_property $path endpoint]]]
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set seen {}
  foreach point [get_property $path points] {
    set cell [get_name [[get_property $point pin] instance]]
    if {[dict exists $delay_cells $cell] && $cell ni $seen} {
      lappend seen $cell
      serve $cell $path
    }
  }
}
set by_end_points [dict size $served]

# The rest lie only on paths that are not the worst to their end point.
set searched 0
foreach cell [dict keys $delay_cells] {
  if {[dict exists $served $cell]} continue
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  incr searched
  foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    serve $cell $path
  }
}
set in_func [dict size $served]

# ==============================================================
# Paths served in shift only
# ==============================================================

# Hold between the three trees is not timed in func, where the crossings
# carry a hold false path. In shift one test clock drives all three
# pins, so each remaining cell is counted under clk_scan, by the trees
# that clock its start and end points, and by connectivity alone.
proc tree_clocks {pins kind} {
  set trees {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      lappend trees port
      continue
    }
    if {$kind eq "start"} {
      set clocks [get_property $pin clocks]
    } else {
      set clocks {}
      foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] in {setup hold}} {
            lappend clocks {*}[get_property [$edge from_pin] clocks]
          }
        }
        $edges finish
      }
    }
    foreach clock $clocks {
      lappend trees [get_name $clock]
    }
  }
  return [lsort -unique $trees]
}

set unserved {}
foreach cell [dict keys $delay_cells] {
  if {[dict exists $served $cell]} continue
  set instance [get_cells $cell]
  set starts [get_fanin -to [get_pins -of_objects $instance -filter "direction == input"] -startpoints_only -flat]
  set ends   [get_fanout -from [get_pins -of_objects $instance -filter "direction == output"] -endpoints_only -flat]
  set launch  [tree_clocks $starts start]
  set capture [tree_clocks $ends end]
  if {![llength $launch] || ![llength $capture]} {
    lappend unserved $cell
    continue
  }
  set end register
  foreach pin $ends {
    set kind [end_of $pin]
    if {$kind ne "register"} {
      set end $kind
      break
    }
  }
  set start [expr {$launch eq "port" ? "input" : "register"}]
  dict set served $cell [list shift "clk_scan/[join $launch ,]" "clk_scan/[join $capture ,]" {} $start $end]
}

# ==============================================================
# Report
# ==============================================================

line ""
line "Standard cells: %d cells, %.1f um2. Excluded masters (macros, taps, fillers, decaps):" $cells $cell_area
foreach name [lsort [dict keys $excluded]] {
  line "  %-34s %8d" $name [dict get $excluded $name]
}

set hold_area 0.0
set masters   {}
dict for {cell inst} $delay_cells {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [area_of $master]}]
  dict incr masters [$master getName]
}

proc share {area} {
  global cell_area
  return [expr {100.0 * $area / max($cell_area, 1e-9)}]
}

line ""
line "Delay cells by master:"
line "  %-34s %8s %10s" master cells "area um2"
foreach name [lsort [dict keys $masters]] {
  set count [dict get $masters $name]
  line "  %-34s %8d %10.2f" $name $count [expr {$count * [area_of [[ord::get_db] findMaster $name]]}]
}
if {![dict size $masters]} {
  line "  none"
}

# {key {cells area ports}}
proc tally {table key area port} {
  upvar #0 $table entries
  lassign [expr {[dict exists $entries $key] ? [dict get $entries $key] : {0 0.0 0}}] count sum ports
  dict set entries $key [list [incr count] [expr {$sum + $area}] [expr {$ports + $port}]]
}

set pairs    {}
set by_macro {}
dict for {cell entry} $served {
  lassign $entry mode launch capture slack start end
  set area [area_of [[dict get $delay_cells $cell] getMaster]]
  set port [expr {$start eq "input" || $end eq "output"}]
  tally pairs [list $mode $launch $capture] $area $port
  tally by_macro [expr {$end in {register output} ? "(no macro)" : $end}] $area 0
}
foreach cell $unserved {
  set area [area_of [[dict get $delay_cells $cell] getMaster]]
  tally pairs {- none none} $area 0
  tally by_macro "(no macro)" $area 0
}

proc rows {table} {
  upvar #0 $table entries
  return [lsort -decreasing -integer -index 1 [lmap key [dict keys $entries] {list $key [lindex [dict get $entries $key] 0]}]]
}

line ""
line "Delay cells by mode and domain pair, each counted once under the worst"
line "hold path through it. In shift the clock pin of each tree follows clk_scan."
line "  %-6s %-22s %-22s %8s %10s %8s %8s" mode launch capture cells "area um2" "% cells" "at ports"
foreach row [rows pairs] {
  set key [lindex $row 0]
  lassign [dict get $pairs $key] count area ports
  line "  %-6s %-22s %-22s %8d %10.2f %8.2f %8d" {*}$key $count $area [share $area] $ports
}
line "  %-52s %8d %10.2f %8.2f" total [dict size $delay_cells] $hold_area [share $hold_area]

line ""
line "Delay cells by the macro pin that their path ends on:"
line "  %-52s %8s %10s %8s" macro cells "area um2" "% cells"
foreach row [rows by_macro] {
  set macro [lindex $row 0]
  lassign [dict get $by_macro $macro] count area
  line "  %-52s %8d %10.2f %8.2f" $macro $count $area [share $area]
}
line "  %-52s %8d %10.2f %8.2f" total [dict size $delay_cells] $hold_area [share $hold_area]
line ""

# ==============================================================
# Judgement
# ==============================================================

result [expr {$cells > 0}] "standard cells" [format "%d cells, %.1f um2" $cells $cell_area]

# Hold repair always leaves delay cells on this block, so none at all
# means that repair has not run or named them otherwise.
result [expr {[dict size $delay_cells] > 0}] "delay cells found" \
  "[dict size $delay_cells] cells, $by_end_points on an end point's worst hold path, [expr {$in_func - $by_end_points}] of $searched more by search; $spare_delay_cells spare delay cells set apart[expr {[llength $used_spares] ? ", [llength $used_spares] in use and counted" : ""}]"

# Spare delay cells are left out of the census only while idle.
result [expr {![llength $busy_spares]}] "spare delay cells idle" \
  [expr {[llength $busy_spares] ? "[llength $busy_spares] spare_* delay cells not on ties or driving a load, and not of a state cluster, such as [lrange $busy_spares 0 4]"
                                : "$spare_delay_cells set apart, each with its input on a tie cell and its output open[expr {[llength $used_spares] ? "; used and counted: [join $used_spares {, }]" : ""}]"}]

# A delay cell that serves no path in either mode is area without use.
result [expr {![llength $unserved]}] "every cell serves a path" \
  [expr {[llength $unserved] ? "[llength $unserved] cells without a clocked start or end, such as [lrange $unserved 0 4]"
                             : "$in_func in func, [expr {[dict size $served] - $in_func}] in shift only"}]

set measured [share $hold_area]
result [expr {[dict size $delay_cells] > 0 && $measured < $share_limit}] "hold buffer area" \
  [format "%.1f um2, %.2f%% of standard-cell area, under %.1f%%" $hold_area $measured $share_limit]

finish
