# ==============================================================
# check_spares.tcl
# Spare cell clusters, ties, clocks and chain links
# ==============================================================

# openroad -exit scripts/check_spares.tcl, with CHECK_DB naming the
# database, REPORT_DIR the folder for check_spares.rpt, the SPARE_*
# settings, and the libraries and corners that flow/load.tcl reads.
# SPARES_USED, where given, names the list of spares that a metal-only
# change has wired in (eco/eco2_change.py writes spares_used.tsv).
# The timing at FF runs in two more sessions of this script, one for
# each mode, which CHECK_SPARES_SESSION selects.

# ==============================================================
# Targets
# ==============================================================

set target_area    70.0
set target_skew    80.0
set check_corners  {ss ff}

# Master of each role, all LVT
set role_masters {
  nand2_0  {^NAND2x\w*_ASAP7_75t_L$}
  nand2_1  {^NAND2x\w*_ASAP7_75t_L$}
  nor2_0   {^NOR2x\w*_ASAP7_75t_L$}
  nor2_1   {^NOR2x\w*_ASAP7_75t_L$}
  inv_0    {^INVx\w*_ASAP7_75t_L$}
  inv_1    {^INVx\w*_ASAP7_75t_L$}
  aoi22    {^AOI22x\w*_ASAP7_75t_L$}
  oai21    {^OAI21x\w*_ASAP7_75t_L$}
  xor2     {^XOR2x\w*_ASAP7_75t_L$}
  buf      {^BUFx2_ASAP7_75t_L$}
  tie_high {^TIEHIx\w*_ASAP7_75t_L$}
  tie_low  {^TIELOx\w*_ASAP7_75t_L$}
  flop_0   {^SDFH\w*_ASAP7_75t_L$}
  flop_1   {^SDFH\w*_ASAP7_75t_L$}
  delay_0  {^HB1xp67_ASAP7_75t_L$}
  delay_1  {^HB1xp67_ASAP7_75t_L$}
}
set logic_roles {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi22 oai21 xor2 buf tie_high tie_low}
set state_roles {flop_0 flop_1 delay_0 delay_1 tie_low}
set state_extra {tie_high}
set tie_pins    {tie_high H tie_low L}

# Units whose tiles take a state cluster, by hierarchical prefix
set state_units {
  u_egress_control.u_ramp   "ramp engines"
  u_egress_control.u_config "configuration agent"
  u_pacer                   "pacer control"
}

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
  set verdict [expr {$failures ? "SPARES CHECK FAIL ($failures)" : "SPARES CHECK PASS"}]
  if {![info exists ::env(REPORT_DIR)]
      || [catch {file mkdir $::env(REPORT_DIR); open $::env(REPORT_DIR)/check_spares.rpt w} report]} {
    puts "FAIL  report                     cannot write check_spares.rpt in REPORT_DIR"
    set verdict "SPARES CHECK FAIL ([incr failures])"
  } else {
    puts $report [join $lines \n]
    puts $report $verdict
    close $report
  }
  puts $verdict
  exit [expr {$failures ? 1 : 0}]
}

# The first few of a list of faults, for one result line
proc first_of {items {count 4}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] "; "]
  if {[llength $items] > $count} {
    append text "; [expr {[llength $items] - $count}] more"
  }
  return $text
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
               [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
}

# ==============================================================
# Timing sessions
# ==============================================================

# The triggering edge of a sink, from its clock-to-output or check arcs
proc active_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

# {clock {corner {midway late}}} in ps, as the clock-tree check reads
# them. The midway arrival, between the early and the late one,
# cancels the symmetric derate of the constraints.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set early {}
  set late  {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {$side eq "min"} {
        if {![dict exists $early $clock $corner] || $time < [dict get $early $clock $corner]} {
          dict set early $clock $corner $time
        }
      } elseif {![dict exists $late $clock $corner] || $time > [dict get $late $clock $corner]} {
        dict set late $clock $corner $time
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock times} $early {
    dict for {corner time} $times {
      if {[dict exists $late $clock $corner]} {
        set latest [dict get $late $clock $corner]
        dict set found $clock $corner [list [expr {($time + $latest) / 2.0}] $latest]
      }
    }
  }
  return $found
}

# Midway arrival at FF, or an empty string
proc arrival_ff {pin} {
  set found [arrivals $pin]
  dict for {clock times} $found {
    if {[dict exists $times ff]} {
      return [lindex [dict get $times ff] 0]
    }
  }
  return ""
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# A child session prints one line for each item it was given, each
# beginning with "spare-timing", and the parent reads nothing else.
if {[info exists ::env(CHECK_SPARES_SESSION)]} {
  set mode $::env(CHECK_SPARES_SESSION)
  set start_db $::env(CHECK_DB)
  source flow/load.tcl
  if {[sta::scenes] ne "ff"} {
    puts "spare-timing error corners [sta::scenes] loaded, ff alone wanted"
    exit 1
  }

  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  # shift.sdc holds scan_en at 1, and OpenSTA then passes no edge through
  # a clock gate. It is left free, so that a link to a gated neighbour is
  # timed as sign-off and the shift repair time it.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {![llength [all_clocks]]} {
    puts "spare-timing error no clock in constraints/$mode.sdc"
    exit 1
  }
  set_propagated_clock [all_clocks]

  if {[info exists ::env(SPEF_FF)]} {
    read_spef -corner ff $::env(SPEF_FF)
    set parasitics "read from $::env(SPEF_FF)"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "spare-timing session $mode $parasitics"

  set block [ord::get_db_block]
  set list_file [open $::env(CHECK_SPARES_LIST)]
  set items [split [string trim [read $list_file]] \n]
  close $list_file

  sta::worst_slack_cmd max
  set done 0
  foreach item $items {
    if {$mode eq "func" && [regexp {^flop (\S+)$} $item -> name]} {
      set inst [$block findInst $name]
      set clock_pin [$inst findITerm CLK]
      set leaf [$clock_pin getNet]
      set arrival [arrival_ff [sta::find_pin "$name/CLK"]]
      set neighbours {}
      foreach sink [$leaf getITerms] {
        set owner [$sink getInst]
        if {$owner eq $inst || [string match spare_* [$owner getName]]} continue
        if {[[$sink getMTerm] getName] ne "CLK" || [[$owner getMaster] isBlock]} continue
        if {[regexp {^(ICG|BUF|INV|CKINV|HB)} [[$owner getMaster] getName]]} continue
        set time [arrival_ff [sta::find_pin "[$owner getName]/CLK"]]
        if {$time ne ""} {
          lappend neighbours $time
        }
      }
      if {$arrival eq "" || ![llength $neighbours]} {
        puts "spare-timing arrival $name [$leaf getName] [llength $neighbours] none none none"
      } else {
        set mean [expr {[tcl::mathop::+ {*}$neighbours] / double([llength $neighbours])}]
        puts [format "spare-timing arrival %s %s %d %.2f %.2f %.2f" $name [$leaf getName] \
                [llength $neighbours] $arrival $mean [median $neighbours]]
      }
      incr done
    } elseif {$mode eq "shift" && [regexp {^link (in|out) (\S+) (\S+) (\S+)$} $item -> direction name from to]} {
      set from_pin [sta::find_pin $from]
      set to_pin   [sta::find_pin $to]
      set slack none
      if {$from_pin ne "NULL" && $to_pin ne "NULL"} {
        foreach path [find_timing_paths -from $from_pin -to $to_pin -path_delay min \
                        -group_path_count 1 -endpoint_path_count 1] {
          set slack [format %.2f [get_property $path slack]]
        }
      }
      puts "spare-timing link $direction $name $from $to $slack"
      incr done
    }
  }
  puts "spare-timing end $mode $done"
  exit 0
}

# ==============================================================
# Settings
# ==============================================================

# A run that stops on a tool error leaves no report, rather than the last one.
if {[info exists ::env(REPORT_DIR)]} {
  file delete -force $::env(REPORT_DIR)/check_spares.rpt
}

proc setting {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
    result 0 "setting $name" "[expr {[info exists ::env($name)] ? "'$::env($name)' is no positive number" : "not set"}]"
    return ""
  }
  return $::env($name)
}

set tile_pitch [setting SPARE_TILE]
set area_limit [setting SPARE_MAX_AREA]
set channel    [setting FLOOR_CHANNEL]

# Global placement strays a few registers of a unit far from the rest.
# A tile holding less than SPARE_STATE_SHARE percent of a unit's
# registers needs no state cluster for that unit.
set state_share 0.0
if {[info exists ::env(SPARE_STATE_SHARE)]} {
  if {[string is double -strict $::env(SPARE_STATE_SHARE)] && $::env(SPARE_STATE_SHARE) >= 0} {
    set state_share $::env(SPARE_STATE_SHARE)
  } else {
    result 0 "setting SPARE_STATE_SHARE" "'$::env(SPARE_STATE_SHARE)' is no share in percent"
  }
}
if {$area_limit ne "" && $area_limit > $target_area} {
  result 0 "setting SPARE_MAX_AREA" "$area_limit um2 refused, since the spares take at most $target_area um2"
  set area_limit $target_area
}
if {$tile_pitch eq "" || $area_limit eq "" || $channel eq ""} {
  finish
}

# Spares that a metal-only change has wired in, one a row under the
# header spare, master, x_um, y_um, role (tab separated). Without
# SPARES_USED every spare must be idle.
set used_list   {}
set list_faults {}
set list_given  [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
if {$list_given} {
  if {[catch {open $::env(SPARES_USED)} stream]} {
    result 0 "used spares list" "cannot read $::env(SPARES_USED)"
    finish
  }
  set rows [lmap row [split [read $stream] \n] {expr {[string trim $row] eq "" ? [continue] : $row}}]
  close $stream
  set header  [lmap field [split [string trim [lindex $rows 0]] \t] {string trim $field}]
  set columns {}
  foreach column {spare master x_um y_um role} {
    set index [lsearch -exact $header $column]
    if {$index < 0} {
      lappend list_faults "no column $column in the header"
    }
    dict set columns $column $index
  }
  if {![llength $list_faults]} {
    foreach row [lrange $rows 1 end] {
      set fields [split [string trimright $row \r] \t]
      if {[llength $fields] != [llength $header]} {
        lappend list_faults "unparsed row '$row'"
        continue
      }
      set entry {}
      dict for {column index} $columns {
        dict set entry $column [string trim [lindex $fields $index]]
      }
      set name [dict get $entry spare]
      if {[dict exists $used_list $name]} {
        lappend list_faults "$name listed twice"
        continue
      }
      dict set used_list $name $entry
    }
    if {![dict size $used_list]} {
      lappend list_faults "no spare listed"
    }
  }
}

# ==============================================================
# Design
# ==============================================================

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  result 0 database "no database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {given in CHECK_DB}}]"
  finish
}
set start_db $::env(CHECK_DB)
source flow/load.tcl
line "database  %s (written %s)" $start_db [clock format [file mtime $start_db] -format "%Y-%m-%d %H:%M"]

set loaded [sta::scenes]
foreach corner $check_corners {
  if {$corner ni $loaded} {
    result 0 corners "corner $corner is not loaded (PLACE_CORNERS holds $loaded)"
    finish
  }
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top   [um [$core yMax]]
set columns [expr {int(ceil(($core_right - $core_x) / $tile_pitch - 1e-9))}]
set rows    [expr {int(ceil(($core_top - $core_y) / $tile_pitch - 1e-9))}]
line "tiles     %d x %d of %g um from the core origin (%.2f, %.2f)" $columns $rows $tile_pitch $core_x $core_y

proc tile_of {x y} {
  global core_x core_y tile_pitch columns rows
  set column [expr {min($columns - 1, max(0, int(floor(($x - $core_x) / $tile_pitch))))}]
  set row    [expr {min($rows - 1, max(0, int(floor(($y - $core_y) / $tile_pitch))))}]
  return [list $column $row]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ==============================================================
# Spare instances
# ==============================================================

set role_pattern [join [lsort -unique [dict keys $role_masters]] |]
set clusters {}
set kinds    {}
set unparsed {}
set spares   {}
set named    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend named $inst
  if {![regexp "^spare_(.+)_($role_pattern)\$" $name -> cluster role]
      || ![regexp {^(tile_\d+_\d+|channel_\w+|strip_\w+|state_\w+_\d+)$} $cluster]} {
    lappend unparsed $name
    continue
  }
  regexp {^(tile|channel|strip|state)_} $cluster -> kind
  dict set kinds $cluster $kind
  if {[dict exists $clusters $cluster $role]} {
    lappend unparsed "$name (second $role)"
    continue
  }
  dict set clusters $cluster $role $inst
  dict set spares $name $inst
}

if {![dict size $spares]} {
  result 0 "spares found" "no instance named spare_* in $start_db"
  finish
}
result [expr {![llength $unparsed]}] "spare names" \
  [expr {[llength $unparsed] ? "not spare_<cluster>_<role>: [first_of $unparsed]"
                             : "[dict size $spares] instances in [dict size $clusters] clusters"}]

# ==============================================================
# 1 Count and mix
# ==============================================================

line ""
line "Clusters by kind:"
set by_kind {}
dict for {cluster kind} $kinds {
  dict incr by_kind $kind
}
foreach kind {tile channel strip state} {
  line "  %-10s %6d" $kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
}

line ""
line "Cells by role and master:"
line "  %-10s %-28s %6s %10s" role master cells "area um2"
set by_role {}
dict for {name inst} $spares {
  regexp "_($role_pattern)\$" $name -> role
  dict incr by_role [list $role [[$inst getMaster] getName]]
}
foreach key [lsort [dict keys $by_role]] {
  lassign $key role master
  set count [dict get $by_role $key]
  line "  %-10s %-28s %6d %10.2f" $role $master $count [expr {$count * [area_of [[ord::get_db] findMaster $master]]}]
}
line ""

set incomplete {}
set complete   {}
dict for {cluster members} $clusters {
  set kind [dict get $kinds $cluster]
  set wanted [expr {$kind eq "state" ? $state_roles : $logic_roles}]
  set allowed [expr {$kind eq "state" ? [concat $state_roles $state_extra] : $logic_roles}]
  set missing [lmap role $wanted {expr {[dict exists $members $role] ? [continue] : $role}}]
  set foreign [lmap role [dict keys $members] {expr {$role in $allowed ? [continue] : $role}}]
  if {[llength $missing] || [llength $foreign]} {
    set text $cluster
    if {[llength $missing]} { append text " lacks [join $missing ,]" }
    if {[llength $foreign]} { append text " holds [join $foreign ,]" }
    lappend incomplete $text
  } else {
    dict set complete $cluster 1
  }
}
set logic_count [llength [lmap {cluster kind} $kinds {expr {$kind eq "state" ? [continue] : $cluster}}]]
set state_count [expr {[dict size $kinds] - $logic_count}]
result [expr {$logic_count > 0 && $state_count > 0 && ![llength $incomplete]}] "count and mix" \
  [expr {[llength $incomplete] ? "incomplete: [first_of $incomplete]"
         : "$logic_count logic and $state_count state clusters, every cluster complete"}]

set wrong_masters {}
dict for {name inst} $spares {
  regexp "_($role_pattern)\$" $name -> role
  set master [[$inst getMaster] getName]
  if {![regexp [dict get $role_masters $role] $master]} {
    lappend wrong_masters "$name is $master"
  }
}
result [expr {![llength $wrong_masters]}] "masters" \
  [expr {[llength $wrong_masters] ? [first_of $wrong_masters] : "every cell of its role's type, LVT"}]

# Only the spare gates, delay and tie cells and their tie nets are
# untouchable. Spare flops stay touchable, since the flag bars the tree
# builder, stitching and chain hold repair from their pins, and the
# masters above show they were not resized.
set loose {}
dict for {name inst} $spares {
  set flop [regexp {_flop_[01]$} $name]
  if {($flop == [$inst isDoNotTouch]) || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "$name [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {, do-not-touch} : {, touchable}}]"
  }
}
set tie_nets {}
dict for {cluster members} $clusters {
  foreach {role pin} $tie_pins {
    if {![dict exists $members $role]} continue
    set net [$block findNet "spare_${cluster}_[lindex [split $role _] 1]"]
    if {$net ne "NULL"} {
      dict set tie_nets [$net getName] $net
      if {![$net isDoNotTouch]} {
        lappend loose "net [$net getName] touchable"
      }
    }
  }
}
result [expr {![llength $loose]}] "status" \
  [expr {[llength $loose] ? [first_of $loose] : "every spare cell FIRM or LOCKED, every one but the flops do-not-touch, every tie net do-not-touch"}]

# ==============================================================
# 2 Area
# ==============================================================

# Every spare_* instance counts, named as agreed or not.
set spare_area 0.0
foreach inst $named {
  set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
}
result [expr {$spare_area <= $area_limit}] "area" \
  [format "%.2f um2 of spare cells from the LEF, at most %g" $spare_area $area_limit]

# ==============================================================
# 3 Coverage
# ==============================================================

# Channels and pin strips are the open gaps beside macros, to another
# macro or to the core edge, up to one and a half channels wide. Wider
# gaps are ordinary rows, split into tiles.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc short_name {inst} {
  set parts [lmap part [split [$inst getName] .] {expr {$part in {u_macro u_sram} ? [continue] : $part}}]
  return [regsub {^u_} [lindex $parts end] {}]
}

proc is_gap {width} {
  global channel
  return [expr {$width >= 0.27 && $width < 1.5 * $channel}]
}

proc overlap {low_1 high_1 low_2 high_2} {
  return [expr {min($high_1, $high_2) - max($low_1, $low_2)}]
}

proc clear_of_macros {box} {
  global macros
  lassign $box x0 y0 x1 y1
  foreach macro $macros {
    lassign $macro inst mx0 my0 mx1 my1
    if {[overlap $x0 $x1 $mx0 $mx1] > 1e-3 && [overlap $y0 $y1 $my0 $my1] > 1e-3} {
      return 0
    }
  }
  return 1
}

# {kind {x0 y0 x1 y1} names}
set pieces {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set name [short_name $inst]
  foreach {box gap} [list [list $core_x $y0 $x0 $y1] [expr {$x0 - $core_x}] \
                          [list $x1 $y0 $core_right $y1] [expr {$core_right - $x1}] \
                          [list $x0 $core_y $x1 $y0] [expr {$y0 - $core_y}] \
                          [list $x0 $y1 $x1 $core_top] [expr {$core_top - $y1}]] {
    if {[is_gap $gap] && [clear_of_macros $box]} {
      lappend pieces [list strip $box [list $name]]
    }
  }
}
foreach first $macros {
  lassign $first a ax0 ay0 ax1 ay1
  foreach second $macros {
    lassign $second b bx0 by0 bx1 by1
    if {[$a getName] >= [$b getName]} continue
    set names [list [short_name $a] [short_name $b]]
    set across_y [overlap $ay0 $ay1 $by0 $by1]
    set across_x [overlap $ax0 $ax1 $bx0 $bx1]
    if {$across_y > 0 && [is_gap [expr {-$across_x}]]} {
      set box [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } elseif {$across_x > 0 && [is_gap [expr {-$across_y}]]} {
      set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } else {
      continue
    }
    if {[clear_of_macros $box]} {
      lappend pieces [list channel $box $names]
    }
  }
}

# Pieces of one gap beside a column of macros join into one region.
proc joinable {first second} {
  lassign $first kind_1 box_1
  lassign $second kind_2 box_2
  if {$kind_1 ne $kind_2} { return 0 }
  lassign $box_1 ax0 ay0 ax1 ay1
  lassign $box_2 bx0 by0 bx1 by1
  set same_x [expr {abs($ax0 - $bx0) < 0.2 && abs($ax1 - $bx1) < 0.2}]
  set same_y [expr {abs($ay0 - $by0) < 0.2 && abs($ay1 - $by1) < 0.2}]
  return [expr {($same_x && [overlap $ay0 $ay1 $by0 $by1] > -0.5)
             || ($same_y && [overlap $ax0 $ax1 $bx0 $bx1] > -0.5)}]
}

set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $pieces] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $pieces] && !$merged} {incr j} {
      set first  [lindex $pieces $i]
      set second [lindex $pieces $j]
      if {![joinable $first $second]} continue
      lassign [lindex $first 1] ax0 ay0 ax1 ay1
      lassign [lindex $second 1] bx0 by0 bx1 by1
      set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
      set names [lsort -unique [concat [lindex $first 2] [lindex $second 2]]]
      set pieces [lreplace $pieces $j $j]
      set pieces [lreplace $pieces $i $i [list [lindex $first 0] $box $names]]
      set merged 1
    }
  }
}

# {label {kind box}}
set regions {}
foreach piece $pieces {
  lassign $piece kind box names
  dict set regions "$kind [join [lsort $names] +]" [list $kind $box]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc region_of {x y} {
  global regions
  dict for {label region} $regions {
    if {[inside $x $y [lindex $region 1]]} {
      return $label
    }
  }
  return tiles
}

line ""
line "Channels and strips from the macro placement, in um:"
line "  %-44s %8s %8s %8s %8s" region x0 y0 x1 y1
dict for {label region} $regions {
  line "  %-44s %8.2f %8.2f %8.2f %8.2f" $label {*}[lindex $region 1]
}
if {![dict size $regions]} {
  line "  none"
}

# Cluster centres, each the mean of its cells' centres
set cluster_centres {}
dict for {cluster members} $clusters {
  set sx 0.0
  set sy 0.0
  dict for {role inst} $members {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  dict set cluster_centres $cluster [list [expr {$sx / [dict size $members]}] [expr {$sy / [dict size $members]}]]
}

# Functional standard cells by region and tile, and the registers of the
# units that take state clusters
set physical_types {BLOCK BLOCK_BLACKBOX BLOCK_SOFT CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL
                    ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

set cells_by_region {}
set cell_tiles      {}
set unit_tiles      {}
set unit_registers  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  lassign [centre $inst] x y
  set region [region_of $x $y]
  dict lappend cells_by_region $region [list $x $y $name]
  if {$region eq "tiles"} {
    dict incr cell_tiles [tile_of $x $y]
  }
  if {[dict exists $registers $inst]} {
    foreach {unit description} $state_units {
      if {[string match $unit.* $name]} {
        dict incr unit_tiles [list $unit [tile_of $x $y]]
        dict incr unit_registers $unit
      }
    }
  }
}

# Each tile with standard cells outside the channels and strips, and
# each channel and strip, holds a complete logic cluster. A tile
# cluster may sit in the part of its tile that a channel takes.
set tiles_covered {}
set regions_covered {}
set misplaced {}
dict for {cluster kind} $kinds {
  if {$kind eq "state" || ![dict exists $complete $cluster]} continue
  lassign [dict get $cluster_centres $cluster] x y
  set region [region_of $x $y]
  set tile [tile_of $x $y]
  dict set tiles_covered $tile 1
  if {$region ne "tiles"} {
    dict set regions_covered $region 1
  }
  if {$kind eq "tile"} {
    regexp {^tile_(\d+)_(\d+)$} $cluster -> column row
    if {$tile ne [list $column $row]} {
      lappend misplaced [format "%s at (%.1f, %.1f) in %s" $cluster $x $y \
        [expr {$region eq "tiles" ? "tile [join $tile _]" : $region}]]
    }
  } elseif {[lindex [split $region] 0] ne $kind} {
    lappend misplaced [format "%s at (%.1f, %.1f) in %s" $cluster $x $y \
      [expr {$region eq "tiles" ? "tile [join $tile _]" : $region}]]
  }
}

set bare_tiles [lmap tile [lsort [dict keys $cell_tiles]] {
  expr {[dict exists $tiles_covered $tile] ? [continue] : "tile [join $tile _] ([dict get $cell_tiles $tile] cells)"}
}]
result [expr {![llength $bare_tiles]}] "tiles covered" \
  [expr {[llength $bare_tiles] ? "[llength $bare_tiles] of [dict size $cell_tiles] tiles without a logic cluster: [first_of $bare_tiles 6]"
                               : "[dict size $cell_tiles] tiles with standard cells, each with a logic cluster"}]

set bare_regions [lmap label [dict keys $regions] {expr {[dict exists $regions_covered $label] ? [continue] : $label}}]
result [expr {[dict size $regions] > 0 && ![llength $bare_regions]}] "channels and strips covered" \
  [expr {![dict size $regions] ? "no channel or strip found beside the macros"
         : [llength $bare_regions] ? "without a logic cluster: [first_of $bare_regions]"
         : "[dict size $regions] regions, each with a logic cluster"}]

result [expr {![llength $misplaced]}] "cluster places" \
  [expr {[llength $misplaced] ? "outside their named region: [first_of $misplaced]" : "every logic cluster in the tile, channel or strip of its name"}]

# Pin keep-outs are the soft blockages beside the macro pins, left to
# the hold buffers of the macro inputs.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set keepout [$blockage getBBox]
  dict for {name inst} $spares {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin]
        && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend blocked $name
    }
  }
}
result [expr {![llength $blocked]}] "clear of pin keep-outs" \
  [expr {[llength $blocked] ? "[llength $blocked] spare cells in a keep-out: [first_of $blocked]" : "no spare cell in a keep-out"}]

# Largest distance from a standard cell to the centre of the nearest
# logic cluster. A cluster anywhere in its own region reaches every cell
# of it within the region's width plus height.
set logic_centres [lmap {cluster kind} $kinds {expr {$kind eq "state" ? [continue] : [dict get $cluster_centres $cluster]}}]
line ""
line "Largest distance from a standard cell to the nearest logic cluster (Manhattan):"
line "  %-44s %8s %10s  %s" region cells "um" "cell"
set distance_faults {}
foreach label [concat tiles [dict keys $regions]] {
  if {![dict exists $cells_by_region $label]} {
    line "  %-44s %8d %10s" $label 0 -
    continue
  }
  set worst -1.0
  set worst_cell ""
  foreach cell [dict get $cells_by_region $label] {
    lassign $cell x y name
    set nearest 1e9
    foreach point $logic_centres {
      lassign $point cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  if {$label eq "tiles"} {
    set bound [expr {2.0 * $tile_pitch}]
  } else {
    lassign [lindex [dict get $regions $label] 1] x0 y0 x1 y1
    set bound [expr {$x1 - $x0 + $y1 - $y0}]
  }
  line "  %-44s %8d %10.1f  %s" $label [llength [dict get $cells_by_region $label]] $worst $worst_cell
  if {$worst > $bound} {
    lappend distance_faults [format "%s %.1f um, over %.1f" $label $worst $bound]
  }
}
result [expr {[llength $logic_centres] > 0 && ![llength $distance_faults]}] "distance to a cluster" \
  [expr {[llength $distance_faults] ? [first_of $distance_faults]
         : "within the tile's width plus height in the tiles, and the region's in each channel and strip"}]

# A tile that holds the registers of a control unit holds a state cluster.
set state_tiles {}
dict for {cluster kind} $kinds {
  if {$kind ne "state" || ![dict exists $complete $cluster]} continue
  dict set state_tiles [tile_of {*}[dict get $cluster_centres $cluster]] 1
}
line ""
line "Registers of the control units by tile, with SPARE_STATE_SHARE at %g%%:" $state_share
line "  %-28s %8s %10s %8s  %s" unit tile registers "share %" "state cluster"
set bare_state   {}
set needed_tiles {}
foreach key [lsort [dict keys $unit_tiles]] {
  lassign $key unit tile
  set count [dict get $unit_tiles $key]
  set share [expr {100.0 * $count / [dict get $unit_registers $unit]}]
  set held [dict exists $state_tiles $tile]
  set needed [expr {$share >= $state_share}]
  line "  %-28s %8s %10d %8.1f  %s" $unit [join $tile _] $count $share \
    [expr {$held ? "yes" : $needed ? "no" : "none needed"}]
  if {$needed} {
    dict set needed_tiles $tile 1
    if {!$held} {
      lappend bare_state [format "tile %s (%d registers of %s)" [join $tile _] $count $unit]
    }
  }
}
set missing_units [lmap {unit description} $state_units {expr {[dict exists $unit_registers $unit] ? [continue] : $description}}]
if {[llength $missing_units]} {
  result 0 "state tiles covered" "no register found for [join $missing_units {, }]"
} else {
  result [expr {![llength $bare_state]}] "state tiles covered" \
    [expr {[llength $bare_state] ? "[llength $bare_state] tiles without a state cluster: [first_of $bare_state 4]"
                                 : "[dict size $needed_tiles] tiles with control registers, each with a state cluster"}]
}

# ==============================================================
# 4 Ties
# ==============================================================

# The other ends of a net, as {inst pin} pairs and port names
proc other_ends {net iterm} {
  set ends {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend ends [list [$other getInst] [$other getMTerm]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName]]
  }
  return $ends
}

set tie_faults    {}
set input_faults  {}
set output_faults {}
set inputs_tied   0
set outputs_open  0
set idle          {}
dict for {cluster members} $clusters {
  set own  {}
  set cells [dict values $members]
  foreach {role pin} $tie_pins {
    if {![dict exists $members $role]} continue
    set side [lindex [split $role _] 1]
    set net_name "spare_${cluster}_$side"
    set net [$block findNet $net_name]
    set output [[dict get $members $role] findITerm $pin]
    if {$net eq "NULL"} {
      lappend tie_faults "$net_name missing"
      continue
    }
    if {[$output getNet] ne $net} {
      lappend tie_faults "$net_name not driven by spare_${cluster}_$role"
    }
    foreach end [other_ends $net $output] {
      lassign $end owner term
      if {$owner eq "port"} {
        lappend tie_faults "$net_name reaches port $term"
      } elseif {$owner ni $cells} {
        lappend tie_faults "$net_name loads [$owner getName]/[$term getName]"
      } elseif {[$term getIoType] ne "INPUT"} {
        lappend tie_faults "$net_name driven also by [$owner getName]/[$term getName]"
      }
    }
    dict set own $net 1
  }

  dict for {role inst} $members {
    if {[string match tie_* $role]} continue

    # Listed spares are judged as used further down.
    if {[dict exists $used_list [$inst getName]]} continue
    set faults_before [expr {[llength $input_faults] + [llength $output_faults]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[string match flop_* $role]} {
        # Only D is tied. SI, SE and CLK belong to the chain and the tree.
        if {$pin_name ne "D"} continue
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
          lappend input_faults "[$inst getName]/D on [net_name $net]"
          continue
        }
      } elseif {$net eq "NULL" || ![dict exists $own $net]} {
        lappend input_faults "[$inst getName]/$pin_name on [net_name $net]"
        continue
      }
      incr inputs_tied
    }
    if {![string match flop_* $role]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [other_ends $net $iterm]]} {
          lappend output_faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        } else {
          incr outputs_open
        }
      }
    }
    if {[llength $input_faults] + [llength $output_faults] == $faults_before} {
      dict set idle [$inst getName] 1
    }
  }
}
result [expr {![llength $input_faults] && $inputs_tied > 0}] "gate inputs on ties" \
  [expr {[llength $input_faults] ? [first_of $input_faults] : "$inputs_tied inputs on their own cluster's tie nets"}]
result [expr {![llength $output_faults]}] "gate outputs open" \
  [expr {[llength $output_faults] ? [first_of $output_faults] : "$outputs_open outputs unconnected"}]
result [expr {![llength $tie_faults] && [dict size $tie_nets] > 0}] "tie nets" \
  [expr {[llength $tie_faults] ? [first_of $tie_faults] : "[dict size $tie_nets] nets, each driven by its cluster's tie cell and loading only its cluster"}]

# ==============================================================
# 5 Spare flops
# ==============================================================

# From a clock net back to its port, through tree buffers and clock
# gates: {port buffers gates}, or an empty list.
set traced {}
proc trace_clock {net} {
  global traced
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $traced $key]} {
    return [dict get $traced $key]
  }
  set buffers 0
  set gates   0
  set found   {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      set found [list [[lindex [$net getBTerms] 0] getName] $buffers $gates]
      break
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} break
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr buffers
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  dict set traced $key $found
  return $found
}

# Scan paths pass only buffers and delay cells between flops.
proc passes {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan source of an SI pin: {flop name} or {port name}
proc chain_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set owner [$driver getInst]
    if {[string match SDFH* [[$owner getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [$owner getName]]
    }
    if {![passes $owner]} {
      return [list other [$owner getName]]
    }
    set net [[$owner findITerm A] getNet]
  }
  return {}
}

# The scan loads of a QN pin: a list of {flop name}, {port name} and
# {other name} entries
proc chain_loads {iterm} {
  set loads {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list [expr {[string match scan_out* [$bterm getName]] ? "port" : "other"}] [$bterm getName]]
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    set owner [$other getInst]
    if {[string match SDFH* [[$owner getMaster] getName]] && [[$other getMTerm] getName] eq "SI"} {
      lappend loads [list flop [$owner getName]]
    } elseif {[passes $owner]} {
      lappend loads {*}[chain_loads [$owner findITerm Y]]
    } else {
      lappend loads [list other [$owner getName]/[[$other getMTerm] getName]]
    }
  }
  return $loads
}

proc enable_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The domain of each unit, from its registers' clocks
proc unit_domain {unit} {
  global block
  set ports {}
  foreach inst [$block getInsts] {
    if {![regexp "(^|\\.)(u_)?$unit\\." [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set found [trace_clock [[$inst findITerm CLK] getNet]]
    if {[llength $found]} {
      dict incr ports [lindex $found 0]
    }
  }
  if {![dict size $ports]} {
    return {}
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $ports] 0]
  return [list $best [dict get $ports $best]]
}

set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]

set flops {}
dict for {cluster kind} $kinds {
  if {$kind ne "state"} continue
  foreach role {flop_0 flop_1} {
    if {[dict exists $clusters $cluster $role]} {
      dict set flops [[dict get $clusters $cluster $role] getName] $cluster
    }
  }
}

set domains      {}
set flop_loads   {}
set clock_faults {}
set chain_faults {}
set links        {}
set rows_out     {}
dict for {name cluster} $flops {
  set inst [dict get $spares $name]
  regexp {^state_(\w+)_\d+$} $cluster -> unit
  if {![dict exists $domains $unit]} {
    dict set domains $unit [unit_domain $unit]
  }
  set unit_clock [lindex [dict get $domains $unit] 0]

  set leaf [[$inst findITerm CLK] getNet]
  set found [trace_clock $leaf]
  lassign $found port buffers gates
  set neighbours 0
  set own_unit   0
  if {$leaf ne "NULL"} {
    foreach sink [$leaf getITerms] {
      set owner [$sink getInst]
      if {$owner eq $inst || [string match spare_* [$owner getName]] || ![dict exists $registers $owner]} continue
      incr neighbours
      if {[regexp "(^|\\.)(u_)?$unit\\." [$owner getName]]} {
        incr own_unit
      }
    }
  }
  if {![llength $found]} {
    lappend clock_faults "$name/CLK on [net_name $leaf] reaches no clock port"
  } elseif {$buffers == 0} {
    lappend clock_faults "$name/CLK on [net_name $leaf] with no tree buffer to $port"
  } elseif {$gates} {
    lappend clock_faults "$name/CLK on [net_name $leaf] behind a clock gate"
  } elseif {$unit_clock eq ""} {
    lappend clock_faults "$name of unit $unit, which has no clocked scan register"
  } elseif {$port ne $unit_clock} {
    lappend clock_faults "$name on $port, its unit $unit on $unit_clock"
  } elseif {!$neighbours} {
    lappend clock_faults "$name alone on [net_name $leaf], with no register to compare"
  }

  set source [chain_source [$inst findITerm SI]]
  set loads  [chain_loads [$inst findITerm QN]]
  set enable [enable_source [$inst findITerm SE]]
  set targets [lmap load $loads {expr {[lindex $load 0] eq "other" ? [continue] : $load}}]
  set others  [lmap load $loads {expr {[lindex $load 0] eq "other" ? [lindex $load 1] : [continue]}}]
  if {[lindex $source 0] ni {flop port}} {
    lappend chain_faults "$name/SI from [expr {[llength $source] ? [lindex $source 1] : [net_name [[$inst findITerm SI] getNet]]}]"
  } else {
    set from [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : "[lindex $source 1]/CLK"}]
    lappend links [list in $name $from $name/SI]
  }
  # A used flop's QN keeps its chain link and also drives the new logic.
  dict set flop_loads $name $others
  if {[llength $targets] != 1 || ([llength $others] && ![dict exists $used_list $name])} {
    lappend chain_faults "$name/QN drives [llength $targets] scan inputs or outputs[expr {[llength $others] ? " and [first_of $others 2]" : ""}]"
  } else {
    set target [lindex $targets 0]
    set to [expr {[lindex $target 0] eq "port" ? [lindex $target 1] : "[lindex $target 1]/SI"}]
    lappend links [list out $name $name/CLK $to]
  }
  if {$enable ne $enable_port} {
    lappend chain_faults "$name/SE [expr {$enable eq {} ? {not from a port} : "from $enable"}]"
  }

  lappend rows_out [format "  %-32s %-9s %-30s %6d %6d  %-5s %s" $name \
    [expr {$port eq "" ? "-" : $port}] [net_name $leaf] $neighbours $own_unit \
    [expr {![llength $found] ? "-" : $gates ? "yes" : "no"}] \
    [expr {[llength $source] ? [lindex $source 1] : "-"}]]
}

line ""
line "Spare flops, with the registers on their leaf and those of their own unit:"
line "  %-32s %-9s %-30s %6s %6s  %-5s %s" flop domain "leaf net" regs unit gated "scan source"
foreach row $rows_out {
  line "%s" $row
}

result [expr {[dict size $flops] > 0 && ![llength $clock_faults]}] "flop clocks" \
  [expr {![dict size $flops] ? "no spare flop"
         : [llength $clock_faults] ? [first_of $clock_faults 3]
         : "[dict size $flops] flops on ungated leaves of their unit's domain"}]
set listed_flops [llength [lmap name [dict keys $flops] {expr {[dict exists $used_list $name] ? $name : [continue]}}]]
result [expr {[dict size $flops] > 0 && ![llength $chain_faults]}] "flop chains" \
  [expr {![dict size $flops] ? "no spare flop"
         : [llength $chain_faults] ? [first_of $chain_faults 3]
         : "[dict size $flops] flops stitched, SI from a chain, QN to the next SI or a scan output[expr {$listed_flops ? " (and to the logic of the $listed_flops used)" : ""}], SE from $enable_port"}]

# ==============================================================
# 6 Used spares
# ==============================================================

# A net is a tie net when a tie cell drives it.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# {untied floating loads output}: the inputs off the tie nets, the
# inputs on no net, the loads of the output and its net. A flop counts
# D alone, and the loads of QN beside its chain link.
proc wiring {inst role} {
  global flop_loads
  set flop     [string match flop_* $role]
  set untied   {}
  set floating {}
  set loads    0
  set output   "(none)"
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin ne "D"} continue
      if {$net eq "NULL"} {
        lappend floating $pin
      } elseif {![tied $net]} {
        lappend untied "$pin on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set output [$net getName]
      if {!$flop} {
        incr loads [llength [other_ends $net $iterm]]
      }
    }
  }
  if {$flop && [dict exists $flop_loads [$inst getName]]} {
    set loads [llength [dict get $flop_loads [$inst getName]]]
  }
  return [list $untied $floating $loads $output]
}

if {$list_given} {
  dict for {name entry} $used_list {
    if {![dict exists $spares $name]} {
      lappend list_faults "$name is no spare of $start_db"
      continue
    }
    set inst [dict get $spares $name]
    regexp "_($role_pattern)\$" $name -> role
    if {[string match tie_* $role]} {
      lappend list_faults "$name is a tie cell"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $entry master]} {
      lappend list_faults "$name is $master, listed as [dict get $entry master]"
    }
    lassign [centre $inst] x y
    set listed_x [dict get $entry x_um]
    set listed_y [dict get $entry y_um]
    if {![string is double -strict $listed_x] || ![string is double -strict $listed_y]
        || abs($x - $listed_x) > 0.01 || abs($y - $listed_y) > 0.01} {
      lappend list_faults [format "%s at (%.3f, %.3f), listed at (%s, %s)" $name $x $y $listed_x $listed_y]
    }
    if {[dict get $entry role] eq ""} {
      lappend list_faults "$name without a role"
    }
  }
  line ""
  result [expr {![llength $list_faults]}] "used spares list" \
    [expr {[llength $list_faults] ? "$::env(SPARES_USED): [first_of $list_faults]"
           : "[dict size $used_list] spares in $::env(SPARES_USED), each placed as listed"}]

  # A listed spare has an input off the ties and a loaded output. Any
  # other spare that has either is used without being listed.
  set used_rows     {}
  set listed_idle   {}
  set unlisted_used {}
  set remaining     {}
  dict for {name inst} $spares {
    regexp "_($role_pattern)\$" $name -> role
    if {[string match tie_* $role]} continue
    lassign [wiring $inst $role] untied floating loads output
    set flop [string match flop_* $role]
    if {[dict exists $used_list $name]} {
      set reasons {}
      if {![llength $untied]} {
        lappend reasons [expr {$flop ? "D on a tie" : "inputs all on ties"}]
      }
      if {[llength $floating]} {
        lappend reasons "[join $floating ,] on no net"
      }
      if {!$loads} {
        lappend reasons [expr {$flop ? "QN only on its chain" : "output open"}]
      }
      if {[llength $reasons]} {
        lappend listed_idle "$name ([join $reasons {, }])"
      }
      dict set used_rows $name [format "  %-32s %-22s %-34s %5d  %s" $name [[$inst getMaster] getName] \
        $output $loads [dict get $used_list $name role]]
    } elseif {[llength $untied] || $loads} {
      set facts $untied
      if {$loads} {
        lappend facts "[expr {$flop ? {QN} : $output}] with $loads [expr {$loads == 1 ? {load} : {loads}}][expr {$flop ? { beside the chain} : {}}]"
      }
      lappend unlisted_used "$name ([join $facts {, }])"
    } elseif {[dict exists $idle $name]} {
      dict lappend remaining [regsub {_[01]$} $role {}] $name
    }
  }

  line ""
  line "Used spares, with the loads of each output (of QN beside the chain for a flop):"
  line "  %-32s %-22s %-34s %5s  %s" spare master "output net" loads role
  dict for {name entry} $used_list {
    if {[dict exists $used_rows $name]} {
      line "%s" [dict get $used_rows $name]
    }
  }
  result [expr {![llength $listed_idle]}] "listed spares used" \
    [expr {[llength $listed_idle] ? "listed but idle: [first_of $listed_idle]"
           : "[dict size $used_rows] listed spares each with an input off the ties and a loaded output"}]
  result [expr {![llength $unlisted_used]}] "unlisted spares idle" \
    [expr {[llength $unlisted_used] ? "used but not listed: [first_of $unlisted_used]"
           : "no spare outside the list has an input off the ties or a loaded output"}]

  # Roles name the engine last, which the count by role leaves out.
  set by_use    {}
  set by_master {}
  dict for {name entry} $used_list {
    if {![dict exists $spares $name]} continue
    set group [regsub {, (all engines|engines? [0-9].*)$} [dict get $entry role] {}]
    set master [[[dict get $spares $name] getMaster] getName]
    dict lappend by_use $group $master
    dict incr by_master $master
  }
  line ""
  line "Used spares by role:"
  line "  %-48s %6s  %s" role spares masters
  dict for {group masters} $by_use {
    line "  %-48s %6d  %s" $group [llength $masters] [join [lsort -unique $masters] ", "]
  }
  line "  %-48s %6d" total [tcl::mathop::+ 0 {*}[dict values $by_master]]

  line ""
  line "Used spares by master:"
  line "  %-28s %6s %10s" master spares "area um2"
  foreach master [lsort [dict keys $by_master]] {
    set count [dict get $by_master $master]
    line "  %-28s %6d %10.2f" $master $count [expr {$count * [area_of [[ord::get_db] findMaster $master]]}]
  }

  # Idle spares of each cluster by kind, ties left out
  set cell_kinds {nand2 nor2 inv aoi22 oai21 xor2 buf flop delay}
  set idle_by_cluster {}
  set used_by_cluster {}
  dict for {kind names} $remaining {
    foreach name $names {
      regexp "^spare_(.+)_($role_pattern)\$" $name -> cluster
      dict incr idle_by_cluster [list $cluster $kind]
      dict incr idle_by_cluster [list all $kind]
    }
  }
  dict for {name entry} $used_list {
    if {[regexp "^spare_(.+)_($role_pattern)\$" $name -> cluster] && [dict exists $kinds $cluster]} {
      dict incr used_by_cluster $cluster
      dict incr used_by_cluster all
    }
  }
  line ""
  line "Idle spares by cluster and kind, ties left out, with the used ones last:"
  line "  %-20s %-8s %-5s [join [lrepeat [llength $cell_kinds] %6s]] %6s %6s" cluster region tile {*}$cell_kinds idle used
  set ordered {}
  foreach region {tile channel strip state} {
    foreach cluster [lsort -dictionary [dict keys $kinds]] {
      if {[dict get $kinds $cluster] eq $region} {
        lappend ordered $cluster
      }
    }
  }
  foreach cluster [concat $ordered all] {
    set counts [lmap kind $cell_kinds {
      expr {[dict exists $idle_by_cluster [list $cluster $kind]] ? [dict get $idle_by_cluster [list $cluster $kind]] : 0}
    }]
    set used [expr {[dict exists $used_by_cluster $cluster] ? [dict get $used_by_cluster $cluster] : 0}]
    if {$cluster eq "all"} {
      set region -
      set tile   -
    } else {
      set region [dict get $kinds $cluster]
      set tile   [join [tile_of {*}[dict get $cluster_centres $cluster]] _]
    }
    line "  %-20s %-8s %-5s [join [lrepeat [llength $cell_kinds] %6d]] %6d %6d" $cluster $region $tile \
      {*}$counts [tcl::mathop::+ {*}$counts] $used
  }
}

# ==============================================================
# 7 Timing at FF
# ==============================================================

if {[llength $clock_faults] || [llength $chain_faults] || ![dict size $flops]} {
  result 0 "timing at FF" "not run, since the spare flops are not all on a built tree and a chain"
  finish
}

# A routed database is extracted here once, and both sessions read the
# result. An unrouted one is estimated from placement in each session.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {[info exists ::env(SPEF_FF)]} {
  if {![file exists $::env(SPEF_FF)]} {
    result 0 parasitics "SPEF_FF names no file"
    finish
  }
} elseif {$routed_nets > 0 && $routed_nets < $signal_nets} {
  result 0 parasitics "$routed_nets of $signal_nets signal nets routed, so neither extraction nor estimate covers the design"
  finish
} elseif {$routed_nets > 0} {
  set ::env(SPEF_FF) $::env(BUILD_DIR)/check_spares.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_FF)
  line "parasitics extracted from %d routed nets with rcx_patterns.rules" $routed_nets
}

set list_file $::env(REPORT_DIR)/check_spares.items
set channel_out [open $list_file w]
foreach name [dict keys $flops] {
  puts $channel_out "flop $name"
}
foreach link $links {
  puts $channel_out "link [join $link { }]"
}
close $channel_out

# Both sessions run side by side, each on half the threads.
set threads [expr {max(1, [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}] / 2)}]
set ::env(PLACE_CORNERS)       ff
set ::env(CHECK_SPARES_LIST)   $list_file
set sessions {}
foreach mode {func shift} {
  set ::env(CHECK_SPARES_SESSION) $mode
  set log $::env(REPORT_DIR)/check_spares_$mode.log
  set command [list [info nameofexecutable] -no_init -no_splash -threads $threads -exit scripts/check_spares.tcl]
  dict set sessions $mode [list [open "|$command >& $log" w] $log]
}
unset ::env(CHECK_SPARES_SESSION)

set offsets {}
set slacks  {}
set session_faults {}
dict for {mode session} $sessions {
  lassign $session pipe log
  if {[catch {close $pipe} message]} {
    lappend session_faults "$mode session failed ([lindex [split $message \n] 0]), see $log"
  }
  set ended 0
  set file [open $log]
  while {[gets $file text] >= 0} {
    if {![string match spare-timing* $text]} continue
    if {[regexp {^spare-timing session (\w+) (.+)$} $text -> seen description]} {
      line "timing    %s at FF, propagated clocks, parasitics %s" $seen $description
    } elseif {[regexp {^spare-timing arrival (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $text -> name leaf count arrival mean middle]} {
      dict set offsets $name [list $leaf $count $arrival $mean $middle]
    } elseif {[regexp {^spare-timing link (in|out) (\S+) (\S+) (\S+) (\S+)$} $text -> direction name from to slack]} {
      lappend slacks [list $direction $name $from $to $slack]
    } elseif {[regexp {^spare-timing end (\w+) (\d+)$} $text -> seen count]} {
      set ended 1
    } else {
      lappend session_faults "unparsed line in $log: $text"
    }
  }
  close $file
  if {!$ended} {
    lappend session_faults "$mode session ended early, see $log"
  }
}
result [expr {![llength $session_faults]}] "timing sessions" \
  [expr {[llength $session_faults] ? [first_of $session_faults 2] : "func and shift at FF alone"}]

line ""
line "Clock arrival at FF in func, in ps, against the registers on the same leaf:"
line "  %-32s %-30s %5s %8s %8s %8s %8s" flop "leaf net" regs arrival mean median offset
set offset_faults {}
set worst_offset 0.0
dict for {name cluster} $flops {
  if {![dict exists $offsets $name]} {
    lappend offset_faults "$name not measured"
    continue
  }
  lassign [dict get $offsets $name] leaf count arrival mean middle
  if {![string is double -strict $arrival] || ![string is double -strict $mean]} {
    line "  %-32s %-30s %5d %8s %8s %8s %8s" $name $leaf $count - - - -
    lappend offset_faults "$name without an arrival"
    continue
  }
  set offset [expr {$arrival - $mean}]
  line "  %-32s %-30s %5d %8.1f %8.1f %8.1f %+8.1f" $name $leaf $count $arrival $mean $middle $offset
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  # A spare flop takes its place in the domain's skew once it is used.
  if {abs($offset) > $target_skew} {
    lappend offset_faults [format "%s %+.1f ps" $name $offset]
  }
}
result [expr {![llength $offset_faults]}] "clock offset at FF" \
  [expr {[llength $offset_faults] ? [first_of $offset_faults]
         : [format "worst %+.1f ps from the leaf mean, within the %g ps skew" $worst_offset $target_skew]}]

line ""
line "Hold slack at FF in shift, in ps, of the chain links into and out of each spare flop:"
line "  %-32s %-4s %8s  %s" flop link slack "from, to"
set hold_faults {}
set worst_hold ""
foreach link $links {
  lassign $link direction name from to
  set measured ""
  foreach entry $slacks {
    if {[lrange $entry 0 3] eq [list $direction $name $from $to]} {
      set measured [lindex $entry 4]
    }
  }
  if {![string is double -strict $measured]} {
    line "  %-32s %-4s %8s  %s, %s" $name $direction none $from $to
    lappend hold_faults "$name $direction link untimed"
    continue
  }
  line "  %-32s %-4s %+8.1f  %s, %s" $name $direction $measured $from $to
  if {$worst_hold eq "" || $measured < $worst_hold} {
    set worst_hold $measured
  }
  if {$measured < 0} {
    lappend hold_faults [format "%s %s %+.1f ps" $name $direction $measured]
  }
}
result [expr {[llength $links] > 0 && ![llength $hold_faults]}] "chain link hold at FF" \
  [expr {[llength $hold_faults] ? [first_of $hold_faults]
         : [format "worst %+.1f ps over %d links" $worst_hold [llength $links]]}]

# Used flops, gathered from the two tables above
set used_flops [lmap name [dict keys $flops] {expr {[dict exists $used_list $name] ? $name : [continue]}}]
if {[llength $used_flops]} {
  line ""
  line "Used spare flops: clock leaf, offset from the leaf mean at FF in func, link hold at FF in shift:"
  line "  %-32s %-30s %8s %9s %9s  %s" flop "leaf net" offset "link in" "link out" role
  foreach name $used_flops {
    set leaf   [net_name [[[dict get $spares $name] findITerm CLK] getNet]]
    set offset -
    if {[dict exists $offsets $name]} {
      lassign [dict get $offsets $name] leaf count arrival mean
      if {[string is double -strict $arrival] && [string is double -strict $mean]} {
        set offset [format %+.1f [expr {$arrival - $mean}]]
      }
    }
    set link_slack {in - out -}
    foreach entry $slacks {
      lassign $entry direction measured_flop from to slack
      if {$measured_flop eq $name && [string is double -strict $slack]} {
        dict set link_slack $direction [format %+.1f $slack]
      }
    }
    line "  %-32s %-30s %8s %9s %9s  %s" $name $leaf $offset [dict get $link_slack in] [dict get $link_slack out] \
      [dict get $used_list $name role]
  }
}
line ""

finish
