# ==============================================================
# check_floorplan.tcl
# Floorplan and scan targets against a placed database
# ==============================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB naming the
# database and SETTINGS the flow's settings file.

# ==============================================================
# Targets
# ==============================================================

# Targets of the specification, and the locked limits for the layers.
set target_utilization 56.0
set target_aspect      1.5
set target_channel     15.0
set target_chains      16

set limits [open signoff/dubline_hao.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

# Pins face the core's edges and interfaces sit on a half of an edge.
set pin_sides {
  clk_core       south any
  rst_core_n     south any
  test_mode      south any
  scan_en        south any
  scan_in*       south any
  scan_out*      south any
  clk_lrx        west  north
  rst_lrx_n      west  north
  lrx_*          west  north
  clk_ltx        west  south
  rst_ltx_n      west  south
  ltx_*          west  south
  fab_tx_*       east  north
  fab_rx_*       east  south
}

# Every macro by master and path, and the side its pins face.
set macro_faces {
  fakeram7_64x256   *u_cell_store.u_sram.u_macro          west
  fakeregfile_64x64 *u_pacer.u_rate_table.u_macro         east
  fakeregfile_64x64 *u_playout.u_rate_table.u_macro       east
  fakeram_256x128   *u_reassembly.u_buffer_low.u_macro    east
  fakeram_256x128   *u_reassembly.u_buffer_high.u_macro   west
  fakeregfile_64x64 *u_egress_fifo.u_lane_0.u_macro       west
  fakeregfile_64x64 *u_egress_fifo.u_lane_1.u_macro       west
  fakeregfile_64x64 *u_egress_fifo.u_lane_2.u_macro       east
  fakeregfile_64x64 *u_egress_fifo.u_lane_3.u_macro       east
}

# ==============================================================
# Inputs
# ==============================================================

set failures 0

proc result {passed name detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# Settings are plain make assignments, read without make.
set settings {}
if {[catch {open $::env(SETTINGS)} file]} {
  result 0 settings "cannot read $::env(SETTINGS)"
  finish
}
foreach text [split [string map {"\\\n" " "} [read $file]] \n] {
  if {[regexp {^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $text -> key value]} {
    dict set settings $key $value
  }
}
close $file

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    result 0 settings "$key is missing from $::env(SETTINGS)"
    return 0
  }
  return [dict get $settings $key]
}

if {![file exists $::env(CHECK_DB)]} {
  result 0 database "no database $::env(CHECK_DB)"
  finish
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# ==============================================================
# Settings
# ==============================================================

set utilization [setting FLOOR_UTILIZATION]
result [expr {$utilization == $target_utilization}] "utilization setting" \
  "$utilization% against the specification's $target_utilization%"

set aspect [setting FLOOR_ASPECT]
result [expr {$aspect == $target_aspect}] "aspect setting" \
  "height $aspect times width against $target_aspect"

set channel [setting FLOOR_CHANNEL]
result [expr {$channel >= $target_channel}] "channel setting" \
  "$channel um, at least $target_channel"

set layer_numbers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set low_layer  [setting ROUTE_MIN_LAYER]
set high_layer [setting ROUTE_MAX_LAYER]
result [expr {[dict exists $layer_numbers $low_layer] && $high_layer eq $top_layer}] "routing layers" \
  "signals on $low_layer to $high_layer, at most $top_layer"

# ==============================================================
# Outline and utilization
# ==============================================================

# The outline falls on pairs of rows (2.16 um) and on the site and M5
# track grid (0.432 um), so its ratio can miss 1.5 by one step of each.
set ratio [expr {$core_h / $core_w}]
set ratio_room [expr {2.16 / $core_h + 0.432 / $core_w}]
result [expr {abs($ratio - $target_aspect) <= $target_aspect * $ratio_room}] "outline" \
  [format "core %.2f x %.2f um, height %.3f times width" $core_w $core_h $ratio]

# Filler and decap cells only fill the rows after placement, so they
# are not counted.
set physical [setting FINISH_PHYSICAL_CELLS]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set filler 0
  foreach pattern $physical {
    if {$pattern ne "TAPCELL*" && [string match $pattern [$master getName]]} { set filler 1 }
  }
  if {$filler} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_w * $core_h}]
set measured  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The outline is planned for the target once the tree, repair and hold
# buffers are in (FLOOR_GROWTH on the synthesized cell area). While the
# outline follows the netlist, the planned figure may miss the target
# only by the outline's rounding. Once it is frozen (FLOOR_CORE), changes
# of the netlist move the planned figure, and it is held below the top of
# the measured band instead.
set planned_property [odb::dbDoubleProperty_find $block planned_cell_area_um2]
if {$planned_property eq "NULL"} {
  result 0 "planned utilization" "the database holds no planned cell area"
} else {
  set planned_area [$planned_property getValue]
  set planned [expr {100.0 * ($planned_area + $macro_area) / $core_area}]
  set tolerance [setting FLOOR_TOLERANCE]
  set planned_lowest  [expr {$target_utilization - 0.5}]
  set planned_highest [expr {$target_utilization + 0.5}]
  if {[llength [setting FLOOR_CORE]] == 2} {
    set planned_highest [expr {$target_utilization + $tolerance}]
  }
  result [expr {$planned >= $planned_lowest && $planned <= $planned_highest}] "planned utilization" \
    [format "%.2f%% in %.1f%% to %.1f%%" $planned $planned_lowest $planned_highest]

  # A database may fall short of the target by the growth still to come,
  # and exceed it by FLOOR_TOLERANCE, the error of the growth estimate.
  set to_come [expr {max(0.0, 100.0 * ($planned_area - $cell_area) / $core_area)}]
  set lowest  [expr {$target_utilization - $to_come - $tolerance}]
  set highest [expr {$target_utilization + $tolerance}]
  result [expr {$measured >= $lowest && $measured <= $highest}] "utilization" \
    [format "%.1f%% in %.1f%% to %.1f%%" $measured $lowest $highest]
}

# ==============================================================
# Macros
# ==============================================================

set expected_orient {west R0 east MY}
foreach {master pattern face} $macro_faces {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "macro $pattern" "[llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  set orient [$inst getOrient]
  set wanted [dict get $expected_orient $face]
  result [expr {$orient eq $wanted}] "orientation" "[$inst getName] $orient, pins $face ($wanted)"
}

# On the site grid in x and on the M4 track grid in y, so that the pins
# of an R0 or MY macro lie on tracks.
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] - $core_x}]
  set y [um [$box yMin]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $placed && [near $x 0.054] && [near $y 0.048]}] "macro grid" \
    [format "%s at (%.3f, %.3f) %s" [$inst getName] [um [$box xMin]] $y [$inst getPlacementStatus]]
}

# Channels beside a macro, to another macro or to the core edge, are
# either closed (below one row, so no cell fits) or at least a channel wide.
proc gap_ok {gap} {
  global target_channel
  return [expr {$gap < 0.27 || $gap >= $target_channel - 1e-3}]
}

proc overlap {low_1 high_1 low_2 high_2} {
  return [expr {min($high_1, $high_2) - max($low_1, $low_2)}]
}

set channel_faults {}
foreach first $macros {
  set a [$first getBBox]
  foreach edge_gap [list \
      [um [expr {[$a xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$a xMax]}]] \
      [um [expr {[$a yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$a yMax]}]]] {
    if {![gap_ok $edge_gap]} {
      lappend channel_faults [format "%s %.2f um from the core edge" [$first getName] $edge_gap]
    }
  }
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set b [$second getBBox]
    set x_overlap [overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]]
    set y_overlap [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]]
    if {$x_overlap > 0 && $y_overlap > 0} {
      lappend channel_faults "[$first getName] overlaps [$second getName]"
    } elseif {$y_overlap > 0 && ![gap_ok [um [expr {-$x_overlap}]]]} {
      lappend channel_faults [format "%s %.2f um beside %s" [$first getName] [um [expr {-$x_overlap}]] [$second getName]]
    } elseif {$x_overlap > 0 && ![gap_ok [um [expr {-$y_overlap}]]]} {
      lappend channel_faults [format "%s %.2f um beside %s" [$first getName] [um [expr {-$y_overlap}]] [$second getName]]
    }
  }
}
result [expr {![llength $channel_faults]}] "channels" \
  [expr {[llength $channel_faults] ? [join $channel_faults "; "] : "closed or at least $target_channel um"}]

# ==============================================================
# Keep-outs
# ==============================================================

# A soft blockage as wide as FLOOR_PIN_KEEPOUT lies beside each macro's
# pin edge, and no standard cell sits within FLOOR_HALO of a macro.
set keepout [setting FLOOR_PIN_KEEPOUT]
set halo    [setting FLOOR_HALO]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [um [$box xMax]] : [um [$box xMin]]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    set width [um [$area getDX]]
    set near_edge [expr {min(abs([um [$area xMin]] - $pin_edge), abs([um [$area xMax]] - $pin_edge))}]
    set spans [expr {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]
    if {$spans && $width >= $keepout - 1e-3 && $near_edge <= $halo + 1e-3} {
      set covered 1
    }
  }
  result $covered "pin keep-out" "[$inst getName] beside its pin edge"
}

# Rows stop at the halo, and so do the legalized cells on them. Cells
# off the rows (after global placement) are left to legalization.
proc in_halo {box reach} {
  global macros
  foreach macro $macros {
    set outline [$macro getBBox]
    if {[$box xMax] > [$outline xMin] - $reach && [$box xMin] < [$outline xMax] + $reach
        && [$box yMax] > [$outline yMin] - $reach && [$box yMin] < [$outline yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set reach [expr {[ord::microns_to_dbu $halo] - 1}]
set rows_in 0
foreach row [$block getRows] {
  incr rows_in [in_halo [$row getBBox] $reach]
}
set cells_in 0
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![near [expr {[um [$box yMin]] - $core_y}] 0.27] || ![near [expr {[um [$box xMin]] - $core_x}] 0.054]} {
    incr off_rows
    continue
  }
  incr cells_in [in_halo $box $reach]
}
result [expr {$rows_in == 0 && $cells_in == 0}] "macro halo" \
  "$rows_in rows and $cells_in cells within $halo um of a macro ($off_rows cells not yet on rows)"

# ==============================================================
# Pins
# ==============================================================

set die_middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]
set side_faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach {pattern side half} $pin_sides {
    if {[string match $pattern $name]} {
      set rule [list $side $half]
      break
    }
  }
  if {![llength $rule]} {
    lappend side_faults "$name has no side"
    continue
  }
  lassign $rule side half
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                     : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set found_half [expr {$centre >= $die_middle ? "north" : "south"}]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {$found ne $side || ($half ne "any" && $found_half ne $half)} {
      lappend side_faults "$name on $found $found_half"
    } elseif {[dict get $layer_numbers [$layer getName]] > [dict get $layer_numbers $top_layer]} {
      lappend side_faults "$name on [$layer getName]"
    }
    incr counted
  }
}
result [expr {![llength $side_faults] && $counted}] "pin sides" \
  [expr {[llength $side_faults] ? [join [lrange $side_faults 0 9] "; "] : "$counted signal pins by interface"}]

set supply_faults {}
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $top_supply_layer} {
    lappend supply_faults "$net on [lsort -unique $layers]"
  }
}
result [expr {![llength $supply_faults]}] "supply pins" \
  [expr {[llength $supply_faults] ? [join $supply_faults "; "] : "VDD and VSS on $top_supply_layer"}]

# ==============================================================
# Scan
# ==============================================================

# Every flop but the synchronizer stages is a scan flop with its enable
# on scan_en.
set plain_patterns [setting SCAN_PLAIN_FLOPS]
set enable_net [[$block findBTerm [setting SCAN_ENABLE_PORT]] getNet]
set scan_flops 0
set stitched 0
set scan_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {[string match DFFHQN* $master] && !$plain} {
    lappend scan_faults "$name is a plain $master"
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {$plain} {
      lappend scan_faults "$name is a synchronizer stage on a chain"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      lappend scan_faults "$name has no scan enable"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
result [expr {$scan_flops && ![llength $scan_faults]}] "scan flops" \
  [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 9] "; "] : "$scan_flops scan flops"}]

# Chains: from scan_in[i] through SI and QN, across buffers and inverters
# only, to scan_out[i], each in one clock domain.
proc driver_port {net} {
  # The clock port behind a net, through buffers, inverters and clock gates.
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} { return "" }
    set next ""
    foreach name {CLK A} {
      set input [$source findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

proc follow {net} {
  # The scan flop or scan output that a chain net reaches, through
  # buffers and inverters. The net also feeds functional logic, so every
  # buffered branch is searched, and exactly one must be found.
  set found {}
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue] && [dict size $visited] < 256} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    # Port registers also reach their functional output ports.
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$iterm getInst]]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
  }
  if {[llength $found] != 1} {
    return [list branch "[llength $found] scan inputs or ports"]
  }
  return [lindex $found 0]
}

if {!$stitched} {
  puts [format "OPEN  %-26s %s" "scan chains" "no chain is stitched yet, so none is traced"]
} else {
  set chain_faults {}
  set chained 0
  for {set index 0} {$index < $target_chains} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$index\] drives nothing"
      continue
    }
    set reached [follow [$input getNet]]
    set domains {}
    set length 0
    while {[lindex $reached 0] eq "flop" && $length <= $scan_flops} {
      set flop [lindex $reached 1]
      incr length
      lappend domains [driver_port [[$flop findITerm CLK] getNet]]
      set reached [follow [[$flop findITerm QN] getNet]]
    }
    incr chained $length
    if {$reached ne [list port "scan_out\[$index\]"]} {
      lappend chain_faults "chain $index ends at [lindex $reached 1]"
    }
    if {[llength [lsort -unique $domains]] > 1} {
      lappend chain_faults "chain $index crosses [lsort -unique $domains]"
    }
  }
  if {$chained != $scan_flops} {
    lappend chain_faults "$chained of $scan_flops scan flops on chains"
  }
  result [expr {![llength $chain_faults]}] "scan chains" \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "$target_chains chains hold all $scan_flops scan flops"}]
}

finish
