# ==============================================================
# repair.tcl
# Hold repair of the paths that ECO 1 touches
# ==============================================================

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
set start_db   $eco_dir/8_4_route.odb
set spef       $eco_dir/8_4_route.spef
source flow/load.tcl
source flow/eco_common.tcl
source eco/common.tcl

# extract_parasitics drops the router's patches from the database in
# memory, so the wires are extracted in a session of their own.
if {$::env(REPAIR_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit
}

source eco/window_route.tcl
set block [ord::get_db_block]

# Both modes in one session: the scan links are timed with scan_en free,
# as in the flow's shift repair.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
eco_read_spef $spef

set stream [open $eco_dir/eco_nets.txt]
set eco_nets [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set eco_nets $name 1
}
close $stream

# Endpoints
# Only a hold path whose endpoint net the ECO routed is repaired. Any
# other endpoint below the margin is reported and left as 1.0 had it.
set margin $::env(ECO_HOLD_MARGIN)
set loads {}
foreach path [find_timing_paths -path_delay min -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $eco_nets $net]} {
    lappend loads [list [get_full_name $pin] $net $slack [sta::sta_to_db_pin $pin]]
  } else {
    puts [format "repair: %s at %.1f ps is outside the ECO and left" [get_full_name $pin] $slack]
  }
}

# Delay cells
# Each goes in place of a filler cell near its load, so that no old cell
# moves, and the rest of that filler's sites are filled again.
set delay_cell HB1xp67_ASAP7_75t_L
set delay_master [[ord::get_db] findMaster $delay_cell]
set fill_masters $::env(ROUTE_FILL_CELLS)
set report [open $report_dir/eco_repair.rpt w]
puts $report [format "%-70s %10s %s" endpoint "slack (ps)" "delay cell"]
set changed {}
set delay_insts {}
set removed_fill {}
set index 0
foreach load $loads {
  lassign $load pin_name net_name slack iterm
  set sink [$iterm getInst]
  lassign [center $sink] x y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    if {[[$inst getMaster] getWidth] < [$delay_master getWidth]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "repair: no filler near $pin_name"
  }
  set location [$best getLocation]
  set orient [$best getOrient]
  lappend removed_fill "[$best getName] [[$best getMaster] getName]"
  odb::dbInst_destroy $best

  set name eco1_hold_[incr index]
  set net [$block findNet $net_name]
  odb::dbWire_destroy [$net getWire]
  insert_buffer -buffer_cell $delay_cell -net $net_name -load_pins [get_pins $pin_name] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer appends a number to the names it is given.
  set inst [[driver_of [$iterm getNet]] getInst]
  # The orientation first: setOrient keeps the origin, not the box, and
  # a flipped cell set after its location lands one row lower.
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  odb::dbIntProperty_create $inst eco1 1
  lappend delay_insts $inst
  lappend changed $net [$iterm getNet]
  puts $report [format "%-70s %10.1f %s %s" $pin_name $slack [$inst getName] [[$iterm getNet] getName]]
}
filler_placement -prefix ECO1_HOLD_FILLER_ $fill_masters
global_connect
# A delay cell off its row or over another cell stops here, before routing.
check_placement -verbose

# Old M1 and M2 wires over a delay cell can cover its pins' access
# points, so their nets are routed again too, as in the placement step.
set boxes {}
foreach inst $delay_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [window_scan $block] signatures extents
set tech [ord::get_db_tech]
set crossing {}
dict for {name extent} $extents {
  set net [$block findNet $name]
  if {$net in $changed || [$net getSigType] in {POWER GROUND}} continue
  lassign $extent ex0 ey0 ex1 ey1
  set grown [list [expr {$ex0 - 200}] [expr {$ey0 - 200}] [expr {$ex1 + 200}] [expr {$ey1 + 200}]]
  set near 0
  foreach box $boxes {
    if {[window_overlap $grown $box]} { set near 1 }
  }
  if {!$near} continue
  set hit 0
  foreach shape [window_wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via_name sx sy
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} { set via [$block findVia $via_name] }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      set shape_box [list $sx $sy [expr {$sx + 1}] [expr {$sy + 1}]]
    } else {
      if {[lindex $shape 1] ni {M1 M2}} continue
      set shape_box [lrange $shape 2 5]
    }
    foreach box $boxes {
      if {[window_overlap $shape_box $box]} { set hit 1 }
    }
    if {$hit} break
  }
  if {$hit} {
    odb::dbWire_destroy [$net getWire]
    lappend changed $net
    lappend crossing $name
  }
}
puts "repair: [llength $crossing] old nets with wires on M1 or M2 over delay cells are routed again"
foreach fill $removed_fill {
  puts $report "filler removed: $fill"
}
close $report
puts "repair: [llength $loads] endpoints, [llength $changed] nets to route"

# Routing
if {[llength $changed]} {
  window_route $changed $eco_dir/windows_repair
}
write_db $eco_dir/8_5_repair.odb
