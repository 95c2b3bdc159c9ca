# ==============================================================
# check_vt.tcl
# Threshold-voltage mix of the standard cells
# ==============================================================

# openroad -exit scripts/check_vt.tcl, with CHECK_DB naming the
# database and REPORT_DIR the folder for check_vt.rpt.

# ==============================================================
# Targets
# ==============================================================

set target_slvt 35.0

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
  set verdict [expr {$failures ? "VT CHECK FAIL ($failures)" : "VT CHECK PASS"}]
  if {![info exists ::env(REPORT_DIR)]
      || [catch {file mkdir $::env(REPORT_DIR); open $::env(REPORT_DIR)/check_vt.rpt w} report]} {
    puts "FAIL  report                     cannot write check_vt.rpt in REPORT_DIR"
    set verdict "VT CHECK FAIL ([incr failures])"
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
  file delete -force $::env(REPORT_DIR)/check_vt.rpt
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

set slvt_limit [limit CHECK_SLVT_PCT $target_slvt]

# ==============================================================
# Inputs
# ==============================================================

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  result 0 database "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {given in CHECK_DB}}]"
  finish
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
line "database  %s (written %s)" $::env(CHECK_DB) \
  [clock format [file mtime $::env(CHECK_DB)] -format "%Y-%m-%d %H:%M"]

# ==============================================================
# Count by class and Vt
# ==============================================================

# Macros, taps, fillers and decaps are no standard cells of the count.
set excluded_types {BLOCK BLOCK_BLACKBOX BLOCK_SOFT CORE_WELLTAP CORE_SPACER
                    ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set class_patterns {
  buffer     {BUF* HB*}
  inverter   {INV*}
  flop       {DFF* SDF* ASYNC_DFF*}
  latch      {DHL* DLL*}
  clock_gate {ICG*}
  tie        {TIE*}
}

proc cell_class {master_name} {
  global class_patterns
  foreach {class patterns} $class_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $master_name]} {
        return $class
      }
    }
  }
  return logic
}

set vts      {R L SL}
set counts   {}
set excluded {}
set unknown  {}
set total    0
set total_area 0.0
set slvt_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master getType] in $excluded_types || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict incr excluded $name
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr unknown $name
    continue
  }
  set class [cell_class $name]
  dict incr counts $class,$vt
  dict incr counts total,$vt
  incr total
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  if {$vt eq "SL"} {
    set slvt_area [expr {$slvt_area + $area}]
  }
}

proc count {key} {
  global counts
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# ==============================================================
# Report
# ==============================================================

line ""
line "Excluded masters (macros, taps, fillers, decaps):"
foreach name [lsort [dict keys $excluded]] {
  line "  %-34s %8d" $name [dict get $excluded $name]
}
if {![dict size $excluded]} {
  line "  none"
}

line ""
line "%-12s %8s %8s %8s %8s %8s" class R L SL cells "SL %"
foreach class [concat [dict keys $class_patterns] logic total] {
  set cells [expr {[count $class,R] + [count $class,L] + [count $class,SL]}]
  if {!$cells && $class ne "total"} continue
  line "%-12s %8d %8d %8d %8d %8.1f" $class [count $class,R] [count $class,L] [count $class,SL] \
    $cells [expr {100.0 * [count $class,SL] / max($cells, 1)}]
}
line ""

# ==============================================================
# Judgement
# ==============================================================

result [expr {![dict size $unknown]}] "Vt of every cell" \
  [expr {[dict size $unknown] ? "no Vt suffix on [join [lrange [dict keys $unknown] 0 9] {, }]" : "$total cells, R, L or SL"}]

result [expr {$total > 0}] "standard cells" "$total counted"

set share [expr {100.0 * [count total,SL] / max($total, 1)}]
result [expr {$total > 0 && $share <= $slvt_limit}] "SLVT share" \
  [format "%.1f%% of cells (%d of %d), at most %.1f%% (%.1f%% of cell area)" \
     $share [count total,SL] $total $slvt_limit [expr {100.0 * $slvt_area / max($total_area, 1e-9)}]]

finish
