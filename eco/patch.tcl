# ==============================================================
# patch.tcl
# Changed register cones copied into the database
# ==============================================================

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
source eco/common.tcl

file mkdir $report_dir

# ==============================================================
# Comparison of the two netlists
# ==============================================================

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_NETLIST_DB)
set base [[$base_db getChip] getBlock]

set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ECO_NETLIST_DB)
set patched [[$patched_db getChip] getBlock]

set started [clock seconds]
cone_load base $base
cone_load patched $patched
set base_endpoints    [cone_endpoints base $base]
set patched_endpoints [cone_endpoints patched $patched]

# Cut cells on one side only
set new_registers {}
foreach name [lsort [array names cone_cut_patched]] {
  if {![info exists cone_cut_base($name)]} {
    lappend new_registers $name
  }
}
set lost_registers {}
foreach name [lsort [array names cone_cut_base]] {
  if {![info exists cone_cut_patched($name)]} {
    lappend lost_registers $name
  }
}

# Leaves of the new registers' outputs
set new_leaves {}
foreach name $new_registers {
  foreach pin [$cone_cut_patched($name) getITerms] {
    set key "cut $name [[$pin getMTerm] getName]"
    if {[info exists cone_table($key)]} {
      lappend new_leaves $cone_table($key)
    }
  }
}

proc contains {outer inner} {
  foreach leaf $inner {
    if {[lsearch -sorted -integer $outer $leaf] < 0} {
      return 0
    }
  }
  return 1
}

# Inputs by cut cell. An input is rewired where its cone reads a new
# register, or registers that the other cone does not and the other way
# round. Synthesis sometimes keeps a redundant input in one netlist and
# drops it in the other, so a support that only grew or shrank is kept
# unless the register is expected to change.
set equal 0
set rewired [dict create]
set remapped [dict create]
set resized [dict create]
dict for {endpoint value} $patched_endpoints {
  lassign $endpoint name pin
  if {$name ne "port" && $name in $new_registers} continue
  if {![dict exists $base_endpoints $endpoint]} {
    dict lappend rewired $name $pin
    continue
  }
  lassign $value signature support
  lassign [dict get $base_endpoints $endpoint] base_signature base_support
  if {$signature == $base_signature} {
    incr equal
    continue
  }
  if {$support == $base_support} {
    dict lappend remapped $name $pin
    continue
  }
  set leaves $cone_leaves($support)
  set base_leaves $cone_leaves($base_support)
  set reads_new 0
  foreach leaf $new_leaves {
    if {[lsearch -sorted -integer $leaves $leaf] >= 0} {
      set reads_new 1
    }
  }
  if {!$reads_new && ([contains $leaves $base_leaves] || [contains $base_leaves $leaves])} {
    dict lappend resized $name $pin
  } else {
    dict lappend rewired $name $pin
  }
}
dict for {endpoint value} $base_endpoints {
  lassign $endpoint name pin
  if {$name ne "port" && $name in $lost_registers} continue
  if {![dict exists $patched_endpoints $endpoint]} {
    dict lappend rewired $name $pin
  }
}

# Matched cells whose function changed
set retyped {}
foreach name [array names cone_cut_patched] {
  if {![info exists cone_cut_base($name)]} continue
  if {[cone_function [$cone_cut_base($name) getMaster]] ne [cone_function [$cone_cut_patched($name) getMaster]]} {
    lappend retyped $name
  }
}

# ==============================================================
# Soundness of the match
# ==============================================================

# A register that lost its partner, or a cone that reads other registers
# outside the expected changes, means that the names did not match: every
# cone that reads such a register then differs as well. An expected
# register is patched where its cone was mapped differently, and every
# expected pattern must find such a register.
set expected [concat $::env(ECO_CHANGED_REGISTERS) $::env(ECO_NEW_REGISTERS)]
set faults {}
foreach name $lost_registers {
  lappend faults "[cone_plain $name] has no partner in the patched netlist"
}
foreach name $new_registers {
  if {![cone_matches $::env(ECO_NEW_REGISTERS) $name]} {
    lappend faults "[cone_plain $name] is new but not expected"
  }
}
foreach name $retyped {
  lappend faults "[cone_plain $name] changed its cell function"
}

set changed [dict create]
dict for {name pins} $rewired {
  if {$name eq "port"} {
    lappend faults "outputs [join [lmap pin $pins {cone_plain $pin}] {, }] read other registers"
  } elseif {![cone_matches $expected $name]} {
    lappend faults "[cone_plain $name] reads other registers at [join $pins ,] but is not expected to change"
  } else {
    dict set changed $name $pins
  }
}
set restructured 0
set kept {}
foreach group [list $remapped $resized] {
  dict for {name pins} $group {
    if {$name ne "port" && [cone_matches $expected $name]} {
      set before [expr {[dict exists $changed $name] ? [dict get $changed $name] : {}}]
      dict set changed $name [lsort -unique [concat $before $pins]]
    } elseif {$group eq $resized} {
      lappend kept "[cone_plain $name] [join $pins ,]"
    } else {
      incr restructured [llength $pins]
    }
  }
}
dict for {name pins} $changed {
  if {[lsearch -exact $pins CLK] >= 0} {
    lappend faults "[cone_plain $name] changed its clock"
  }
}
foreach pattern $::env(ECO_CHANGED_REGISTERS) {
  set found 0
  foreach name [dict keys $changed] {
    if {[cone_matches [list $pattern] $name]} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "no changed cone matches $pattern"
  }
}

# Gates of the cones to patch, up to the cut cells and the nets for
# which reused says yes: the union, and the count by register
proc collect_gates {reused} {
  global changed new_registers cone_cut_patched
  set union [dict create]
  set sizes [dict create]
  foreach name [concat [dict keys $changed] $new_registers] {
    set pins [expr {$name in $new_registers ? {} : [dict get $changed $name]}]
    set own [dict create]
    foreach pin [$cone_cut_patched($name) getITerms] {
      if {[$pin getIoType] ne "INPUT" || ![cone_is_signal $pin] || [$pin getNet] eq "NULL"} continue
      if {[llength $pins] && [[$pin getMTerm] getName] ni $pins} continue
      cone_gates patched [$pin getNet] own $reused
    }
    dict set sizes $name [dict size $own]
    dict for {gate inst} $own {
      dict set union $gate $inst
    }
  }
  return [list $union $sizes]
}

set full_gates [dict create]
set full_sizes [dict create]
if {![llength $faults]} {
  lassign [collect_gates ""] full_gates full_sizes
}

set cones [open $report_dir/eco_cones.rpt w]
puts $cones "Cone comparison of $::env(ECO_BASE_NETLIST) and $::env(ECO_NETLIST)"
puts $cones ""
puts $cones [format "%-40s %8d" "cut cells in the patched netlist" [array size cone_cut_patched]]
puts $cones [format "%-40s %8d" "matched by name" [expr {[array size cone_cut_patched] - [llength $new_registers]}]]
puts $cones [format "%-40s %8d" "new" [llength $new_registers]]
puts $cones [format "%-40s %8d" "without partner" [llength $lost_registers]]
puts $cones [format "%-40s %8d" "inputs and outputs with equal cones" $equal]
puts $cones [format "%-40s %8d" "mapped again, same support, kept" $restructured]
puts $cones [format "%-40s %8d" "support grown or shrunk, kept" [llength $kept]]
puts $cones [format "%-40s %8d" "cut cells reading other registers" [dict size $rewired]]
puts $cones [format "%-40s %8d" "cut cells patched" [dict size $changed]]
puts $cones [format "%-40s %8d" "gates in their cones" [dict size $full_gates]]
puts $cones ""
puts $cones [format "%-56s %-8s %6s" register inputs gates]
foreach name [lsort [concat $new_registers [dict keys $changed]]] {
  set pins [expr {[dict exists $changed $name] ? [join [dict get $changed $name] ,] : "new"}]
  set size [expr {[dict exists $full_sizes $name] ? [dict get $full_sizes $name] : "-"}]
  puts $cones [format "%-56s %-8s %6s" [cone_plain $name] $pins $size]
}
puts $cones ""
foreach entry $kept {
  puts $cones "Kept, support grown or shrunk: $entry"
}
puts $cones ""
if {[llength $faults]} {
  foreach fault $faults {
    puts $cones "FAULT $fault"
  }
  puts $cones "MATCH FAILED"
} else {
  puts $cones "MATCH SOUND"
}
close $cones

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "patch: $fault"
  }
  error "patch: the register match failed with [llength $faults] faults, see $report_dir/eco_cones.rpt"
}
puts "patch: cones compared in [expr {[clock seconds] - $started}] s"
puts "patch: [dict size $changed] registers changed, [llength $new_registers] new, $equal cones equal, $restructured mapped again, [dict size $full_gates] gates in their cones"

# ==============================================================
# Database
# ==============================================================

read_db $::env(ECO_START_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set database_cut [dict create]
foreach inst [$block getInsts] {
  if {[cone_is_cut [$inst getMaster]]} {
    set name [cone_rtl_name $inst]
    if {[dict exists $database_cut $name]} {
      error "patch: two cut cells named [cone_plain $name] in the database"
    }
    dict set database_cut $name $inst
  }
}
set missing 0
foreach name [array names cone_cut_patched] {
  if {$name ni $new_registers && ![dict exists $database_cut $name]} {
    puts "patch: [cone_plain $name] is not in the database"
    incr missing
  }
}
if {$missing} {
  error "patch: $missing cut cells of the patched netlist are not in the database"
}

set records {}
proc record {change inst detail} {
  global records
  lappend records [list $change [$inst getName] [[$inst getMaster] getName] $detail]
}

# A Verilog module has one namespace for nets and instances, so a new
# name is unique among both.
proc unique_name {name} {
  global block
  set base "eco1_[string trim [cone_plain $name] _]"
  set candidate $base
  set index 0
  while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
    set candidate ${base}_[incr index]
  }
  return $candidate
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block [unique_name $name]]
  mark $net
  return $net
}

# ==============================================================
# Logic of release 1.0 kept
# ==============================================================

# Much of a changed cone is logic that release 1.0 has already, such as
# the read multiplexers around the new bit. A net of the patched cone is
# taken from the database where the release 1.0 netlist has a net of the
# same signature, and the database still has that net, driven by the
# same gate with the same function. Sizing, buffering and pin swaps of
# the later stages keep both its name and its value.
set twins [dict create]
foreach {name signature} [array get cone_signature_base] {
  if {[info exists cone_driver_base($name)] && ![cone_is_leaf $cone_driver_base($name)]} {
    dict lappend twins $signature $name
  }
}

set reused_nets [dict create]
proc reused {net} {
  global reused_nets twins cone_signature_patched cone_driver_base block
  set name [$net getName]
  if {[dict exists $reused_nets $name]} {
    return [expr {[dict get $reused_nets $name] ne "NULL"}]
  }
  set found NULL
  set signature $cone_signature_patched($name)
  if {[dict exists $twins $signature]} {
    foreach base_name [dict get $twins $signature] {
      set candidate [$block findNet $base_name]
      if {$candidate eq "NULL"} continue
      set driver [driver_of $candidate]
      set base_driver [$cone_driver_base($base_name) getInst]
      if {$driver ne "NULL" && [[$driver getInst] getName] eq [$base_driver getName] &&
          [cone_function [[$driver getInst] getMaster]] eq [cone_function [$base_driver getMaster]]} {
        set found $candidate
        break
      }
    }
  }
  dict set reused_nets $name $found
  return [expr {$found ne "NULL"}]
}

lassign [collect_gates reused] gates sizes

# ==============================================================
# New registers
# ==============================================================

# Each new flop is the scan flop of its synthesized flop's drive, as the
# flow's scan stage swaps them, unless it stays plain as a synchronizer
# stage. Clock, scan enable and scan input are connected in the next step.
foreach name $new_registers {
  set source $cone_cut_patched($name)
  set master_name [[$source getMaster] getName]
  set plain [cone_matches $::env(SCAN_PLAIN_FLOPS) $name]
  if {!$plain && [regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> size flavour]} {
    set master_name SDFH${size}_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name for [cone_plain $name]"
  }
  set inst [odb::dbInst_create $block $master [$source getName]]
  mark $inst
  record added $inst register
  dict set database_cut $name $inst
  foreach pin [$source getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
      [$inst findITerm [[$pin getMTerm] getName]] connect [new_net [[$pin getNet] getName]]
    }
  }
}

# ==============================================================
# Cone copy
# ==============================================================

# Nets of the patched netlist by their nets in the database. A leaf is
# the net of the same port or of the same pin of the same cut cell. A
# flop whose output in the database has the other polarity (Q for QN)
# is read through an inverter.
set net_map [dict create]
set inverted 0
set complement {Q QN QN Q}

proc leaf_net {driver} {
  global block database_cut complement inverted
  if {[cone_is_port $driver]} {
    set port [$block findBTerm [$driver getName]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "patch: port [$driver getName] is not connected in the database"
    }
    return [$port getNet]
  }

  set name [cone_rtl_name [$driver getInst]]
  set pin_name [[$driver getMTerm] getName]
  set inst [dict get $database_cut $name]
  set pin [$inst findITerm $pin_name]
  set invert 0
  if {$pin eq "NULL" && [dict exists $complement $pin_name]} {
    set pin [$inst findITerm [dict get $complement $pin_name]]
    set invert 1
  }
  if {$pin eq "NULL"} {
    error "patch: [cone_plain [$inst getName]] has no pin $pin_name"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin_name"]
    $pin connect $net
  }
  if {$invert} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(ECO_INVERTER) 0]] \
                    [unique_name "[$inst getName]_${pin_name}_inverter"]]
    mark $inverter
    record added $inverter "inverts [[$pin getMTerm] getName] of [cone_plain [$inst getName]]"
    [$inverter findITerm [lindex $::env(ECO_INVERTER) 1]] connect $net
    set net [new_net "[$inst getName]_$pin_name"]
    [$inverter findITerm [lindex $::env(ECO_INVERTER) 2]] connect $net
    incr inverted
  }
  mark $net
  return $net
}

proc database_net {net} {
  global net_map cone_driver_patched reused_nets
  set name [$net getName]
  if {![dict exists $net_map $name]} {
    if {![info exists cone_driver_patched($name)]} {
      error "patch: [cone_plain $name] has no driver in the patched netlist"
    }
    set driver $cone_driver_patched($name)
    if {[cone_is_leaf $driver]} {
      dict set net_map $name [leaf_net $driver]
    } elseif {[reused $net]} {
      set kept [dict get $reused_nets $name]
      mark $kept
      dict set net_map $name $kept
    } else {
      dict set net_map $name [new_net $name]
    }
  }
  return [dict get $net_map $name]
}

dict for {name source} $gates {
  set master [$db findMaster [[$source getMaster] getName]]
  set inst [odb::dbInst_create $block $master [unique_name $name]]
  mark $inst
  record added $inst "cone gate [cone_plain $name]"
  foreach pin [$source getITerms] {
    if {![cone_is_signal $pin] || [$pin getNet] eq "NULL"} continue
    [$inst findITerm [[$pin getMTerm] getName]] connect [database_net [$pin getNet]]
  }
}

foreach name $new_registers {
  set source $cone_cut_patched($name)
  set inst [dict get $database_cut $name]
  foreach pin [$source getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {[$pin getIoType] ne "INPUT" || ![cone_is_signal $pin] || $pin_name eq "CLK" || [$pin getNet] eq "NULL"} continue
    [$inst findITerm $pin_name] connect [database_net [$pin getNet]]
  }
}

# ==============================================================
# Changed registers
# ==============================================================

set old_nets {}
dict for {name pins} $changed {
  set inst [dict get $database_cut $name]
  foreach pin_name $pins {
    set pin [$inst findITerm $pin_name]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      mark $old
      $pin disconnect
      lappend old_nets $old
    }
    set source_net [[$cone_cut_patched($name) findITerm $pin_name] getNet]
    if {$source_net ne "NULL"} {
      $pin connect [database_net $source_net]
    }
  }
  record changed $inst "[join $pins ,] from the patched cone"
  odb::dbIntProperty_create $inst eco1_changed 1
}

# ==============================================================
# Dead gates
# ==============================================================

# A gate that drives nothing once the old inputs are cut goes, and
# with it every gate that then drives nothing, down to the cut cells.
# Nets go by name on the stack, since a net met twice may be gone.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set stack [lmap net $old_nets {$net getName}]
while {[llength $stack]} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} continue

  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set driver [$driver getInst]
    if {[cone_is_cut [$driver getMaster]] || [odb::dbIntProperty_find $driver eco1] ne "NULL"} continue
    set live 0
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net && [has_loads [$pin getNet]]} {
        set live 1
      }
    }
    if {$live} continue
    record removed $driver dead
    foreach pin [$driver getITerms] {
      set input [$pin getNet]
      if {$input eq "NULL" || ![cone_is_signal $pin]} continue
      mark $input
      $pin disconnect
      if {$input ne $net} {
        lappend stack [$input getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

global_connect

# ==============================================================
# Record
# ==============================================================

set counts [dict create added 0 removed 0 changed 0]
foreach entry $records {
  dict incr counts [lindex $entry 0]
}
set kept_nets 0
dict for {name net} $reused_nets {
  if {$net ne "NULL" && [dict exists $net_map $name]} {
    incr kept_nets
  }
}

set table [open $report_dir/eco_patch.tsv w]
puts $table "change\tcell\tmaster\tdetail"
foreach entry [lsort -index 1 [lsort -index 0 $records]] {
  lassign $entry change name master detail
  puts $table "$change\t[cone_plain $name]\t$master\t$detail"
}
close $table

set summary [open $report_dir/eco_patch.rpt w]
puts $summary "Netlist patch of $::env(ECO_START_DB)"
puts $summary ""
foreach change {added removed changed} {
  puts $summary [format "%-40s %6d" "cells $change" [dict get $counts $change]]
}
puts $summary [format "%-40s %6d" "nets of release 1.0 read by the copy" $kept_nets]
puts $summary [format "%-40s %6d" "outputs read through an inverter" $inverted]
puts $summary [format "%-40s %6d" "nets whose wires were removed" $unrouted]
puts $summary ""
puts $summary [format "%-56s %6s %6s" register cone copied]
foreach name [lsort [dict keys $sizes]] {
  puts $summary [format "%-56s %6d %6d" [cone_plain $name] [dict get $full_sizes $name] [dict get $sizes $name]]
}
close $summary

puts "patch: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts changed] changed, $kept_nets nets of release 1.0 read, $inverted inverted reads"
if {[dict get $counts added] > $::env(ECO_MAX_CELLS)} {
  error "patch: [dict get $counts added] cells added, more than $::env(ECO_MAX_CELLS): the register match failed"
}

write_db $eco_dir/8_1_patch.odb
