# ==============================================================
# place.tcl
# Placement of the new cells among the locked old ones
# ==============================================================

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
set start_db   $eco_dir/8_2_scan.odb
source flow/load.tcl
source flow/eco_common.tcl
source eco/common.tcl

set block [ord::get_db_block]

proc is_signal {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# Old cells as they stand, and the new ones, which carry eco1
set new_cells {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst eco1] ne "NULL"} {
    lappend new_cells $inst
  } else {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
eco_snapshot
foreach inst $new_cells {
  dict unset eco_before [$inst getName]
}
puts "place: [llength $new_cells] new cells"

# ==============================================================
# Start points
# ==============================================================

# Each new cell starts at the center of the cells on its nets. Nets of
# high fan-out, such as the scan enable, are left out. A cell whose nets
# reach only new cells waits until those have a place.
set fanout_limit 64
set core [$block getCoreArea]
set waiting $new_cells
set located [dict create]
for {set pass 0} {$pass < 32 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set sx 0
    set sy 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![is_signal $net] || [llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst} continue
        if {[dict exists $located $neighbor]} {
          lassign [dict get $located $neighbor] x y
        } elseif {[odb::dbIntProperty_find $neighbor eco1] eq "NULL" && [$neighbor isPlaced]} {
          lassign [center $neighbor] x y
        } else {
          continue
        }
        incr sx $x
        incr sy $y
        incr count
      }
    }
    if {$count} {
      dict set located $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
    } else {
      lappend still $inst
    }
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "place: [llength $waiting] new cells have no placed neighbor, such as [[lindex $waiting 0] getName]"
}

foreach inst $new_cells {
  lassign [dict get $located $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ==============================================================
# Filler
# ==============================================================

# Filler is taken out in a window around each start point, to give the
# legalizer room. Once the new cells are legal, every filler cell that
# none of them overlaps goes back with its name, master and place, so
# that only filler under new cells is removed. Gaps left over are filled
# again.
set fill_masters $::env(ROUTE_FILL_CELLS)
set bin [ord::microns_to_dbu 5]
set margin_x [ord::microns_to_dbu 2]
set fillers [dict create]
set had_filler 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set had_filler 1
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    dict lappend fillers "$bx [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]" $inst
  }
}

set removed [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x0 [expr {[$box xMin] - $margin_x}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y0 [expr {[$box yMin] - 2 * $height}]
  set y1 [expr {[$box yMax] + 2 * $height}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $fillers "$bx $by"]} continue
      foreach filler [dict get $fillers "$bx $by"] {
        set name [$filler getName]
        if {[dict exists $removed $name]} continue
        set fbox [$filler getBBox]
        if {[$fbox xMax] <= $x0 || [$fbox xMin] >= $x1 || [$fbox yMax] <= $y0 || [$fbox yMin] >= $y1} continue
        dict set removed $name [list [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient] \
                                     [$filler getPlacementStatus] [$fbox xMin] [$fbox yMin] [$fbox xMax] [$fbox yMax]]
      }
    }
  }
}
dict for {name entry} $removed {
  odb::dbInst_destroy [$block findInst $name]
  dict unset eco_before $name
}
puts "place: [dict size $removed] filler cells taken out around the new cells"

# ==============================================================
# Legalization
# ==============================================================

eco_legalize

set restored 0
set lost {}
dict for {name entry} $removed {
  lassign $entry master location orient status x0 y0 x1 y1
  set overlaps 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    lappend lost [list $name $master]
    continue
  }
  set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $filler setOrient $orient
  $filler setLocation {*}$location
  $filler setPlacementStatus $status
  incr restored
}

# filler_placement reads the legalizer's own map of the rows, which
# does not see the filler put back since. A second legalization with
# every cell locked takes it in, or the gaps are filled over it.
set added_fill 0
if {$had_filler} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set count [llength [$block getInsts]]
  filler_placement -prefix ECO1_FILLER_ $fill_masters
  set added_fill [expr {[llength [$block getInsts]] - $count}]
}
global_connect
check_placement -verbose

# ==============================================================
# Placement kept
# ==============================================================

# Every old cell, restored filler included, must stand exactly where it
# stood, with its orientation and status.
set moved {}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $entry} {
    lappend moved $name
  }
}

set box [[lindex $new_cells 0] getBBox]
set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach inst $new_cells {
  set box [$inst getBBox]
  lassign $extent x0 y0 x1 y1
  set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# ==============================================================
# Nets for the window router
# ==============================================================

# Nets that the patch created or whose pins it changed, and every net of
# a new cell, are routed again. Those marked lost their wires in the step
# that changed them, and any left go here.
set nets [dict create]
foreach net [$block getNets] {
  if {[is_signal $net] && [odb::dbIntProperty_find $net eco1] ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
foreach inst $new_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set nets [$net getName] $net
    }
  }
}

# Old wires on M2 over a new cell were routed across filler, and can
# cover every access point of its pins. The window router holds them
# fixed and cannot route round them (14 shorts on M2 that no pass
# removed), so such nets are routed again with the change.
source eco/window_route.tcl
set tech [ord::get_db_tech]
set pin_layers {M1 M2}
set cell_boxes [lmap inst $new_cells {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set crossing {}
foreach net [$block getNets] {
  if {![is_signal $net] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} continue
  set hit 0
  foreach shape [window_wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      if {[[$via getBottomLayer] getName] ni $pin_layers} continue
      set box [list $x $y $x $y]
    } else {
      if {[lindex $shape 1] ni $pin_layers} continue
      set box [lrange $shape 2 5]
    }
    foreach cell $cell_boxes {
      if {[lindex $box 0] < [lindex $cell 2] && [lindex $box 2] > [lindex $cell 0] &&
          [lindex $box 1] < [lindex $cell 3] && [lindex $box 3] > [lindex $cell 1]} {
        set hit 1
        break
      }
    }
    if {$hit} break
  }
  if {$hit} {
    dict set nets [$net getName] $net
    lappend crossing [$net getName]
  }
}
puts "place: [llength $crossing] old nets with wires on [join $pin_layers {, }] over new cells are routed again"
set stream [open $report_dir/eco_crossing_nets.txt w]
puts $stream [join [lsort $crossing] \n]
close $stream

set unrouted [eco_unroute [dict values $nets]]

set stream [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $stream $name
}
close $stream

# ==============================================================
# Record
# ==============================================================

set summary [open $report_dir/eco_place.rpt w]
puts $summary "Placement of the new cells of $start_db"
puts $summary ""
puts $summary [format "%-40s %8d" "new cells placed" [llength $new_cells]]
puts $summary [format "%-40s %8d" "old cells moved" [llength $moved]]
puts $summary [format "%-40s %8d" "filler taken out" [dict size $removed]]
puts $summary [format "%-40s %8d" "filler put back as it stood" $restored]
puts $summary [format "%-40s %8d" "filler removed under new cells" [llength $lost]]
puts $summary [format "%-40s %8d" "filler added in gaps" $added_fill]
puts $summary [format "%-40s %8d" "nets for the router" [dict size $nets]]
puts $summary [format "%-40s %8d" "nets whose wires were removed here" $unrouted]
puts $summary [format "%-40s %s" "box of the new cells (um)" \
  [lmap value $extent {format %.2f [ord::dbu_to_microns $value]}]]
puts $summary ""
foreach entry $lost {
  puts $summary "filler removed: [join $entry { }]"
}
foreach name $moved {
  puts $summary "moved: $name"
}
close $summary

set table [open $report_dir/eco_place.tsv w]
puts $table "cell\tmaster\tx\ty"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
  lassign [$inst getLocation] x y
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t[ord::dbu_to_microns $x]\t[ord::dbu_to_microns $y]"
}
close $table

puts "place: [llength $new_cells] cells placed, [llength $moved] old cells moved, [llength $lost] filler removed, $added_fill added, [dict size $nets] nets for the router"
if {[llength $moved]} {
  error "place: [llength $moved] old cells moved, such as [lindex $moved 0]"
}

write_db $eco_dir/8_3_place.odb

# ==============================================================
# Timing on placement estimates
# ==============================================================

# Every wire is estimated from placement here, old ones too, so the
# figures show the new paths against their neighbors and are no
# sign-off figures.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc is_patched {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [expr {[odb::dbIntProperty_find $inst eco1] ne "NULL" || [odb::dbIntProperty_find $inst eco1_changed] ne "NULL"}]
}

# Data inputs of the new and the changed registers
set endpoints {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D" && [is_patched $pin]} {
    lappend endpoints $pin
  }
}

set timing $report_dir/eco_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
  -format end -digits 1 >> $timing
report_checks -path_delay min -to $endpoints -group_path_count 100 -endpoint_path_count 1 \
  -format end -digits 1 >> $timing
report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $timing

# Clock arrival of the new flops against the register tree of clk_core
set arrivals {}
set new_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  if {[odb::dbIntProperty_find [[sta::sta_to_db_pin $pin] getInst] eco1] ne "NULL"} {
    lappend new_arrivals [get_full_name $pin] $arrival
  }
}
set stream [open $timing a]
puts $stream ""
puts $stream [format "clk_core register clock pins, latest arrival: %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
foreach {name arrival} $new_arrivals {
  puts $stream [format "%-56s %.1f ps" $name $arrival]
}
close $stream
