# ==============================================================
# eco_common.tcl
# Procedures shared by the ECO sessions
# ==============================================================

# Instances as they stand before the edits, by name
proc eco_snapshot {} {
  global eco_before
  set eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Wires extracted with the kit's rules, read into every corner
proc eco_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  eco_read_spef $spef
}

# The extracted wires, read into every corner. A cell swap drops the
# parasitics of the nets on its pins in the timer: on placement
# estimates, four cells that took back their own masters moved shift
# hold from +11.1 to -6.1 ps, and 71 SLVT swaps read 1.8 ps too good,
# until the wires were estimated again. A session that swaps therefore
# reads them again before it times the result.
proc eco_read_spef {spef} {
  set ::eco_spef $spef
  foreach corner [string tolower $::env(PLACE_CORNERS)] {
    read_spef -corner $corner $spef
  }
}

proc eco_reload_parasitics {} {
  eco_read_spef $::eco_spef
}

# Only new and resized cells move in legalization. Every other placed
# cell is locked for the call and set back to PLACED after it, so that
# its pins keep their routed wires.
proc eco_legalize {} {
  global eco_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_before $name]} continue
    lassign [dict get $eco_before $name] master location
    if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells locked in legalization"
}

# New, resized or moved instances carry the property eco, so that a
# later session reroutes their nets.
proc eco_mark {} {
  global eco_before
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $eco_before $name]} {
      lassign [dict get $eco_before $name] master location
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {$changed && [odb::dbIntProperty_find $inst eco] eq "NULL"} {
      odb::dbIntProperty_create $inst eco 1
      incr count
    }
  }
  puts "eco: $count instances changed"
}

# Signal nets of the marked instances
proc eco_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst eco] eq "NULL"} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# An input pin of each net is connected again, so that the incremental
# global route takes the net up.
proc eco_touch {nets} {
  foreach net $nets {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $net
        break
      }
    }
  }
}

# Wires of the given nets
proc eco_unroute {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ==============================================================
# Routing of the change
# ==============================================================

# The guides that the block's own global route left in the database are
# removed from every net that keeps its wires. Detailed routing assigns
# tracks to every guide it reads, and with the old guides in place it took
# up the whole block again over its existing wires.
proc eco_clear_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr count
    }
  }
  puts "eco: guides removed from $count routed nets"
}

# Nets of the pins that a router log names as without access point
proc eco_access_nets {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $pin in $log is not a connected pin"
    }
    lappend nets [$iterm getNet]
  }
  if {$nets eq {}} {
    error "eco: no pin without access point in $log"
  }
  return [lsort -unique $nets]
}

# Detailed routing of the unrouted nets. A pin of an unchanged net beside
# a new cell can lose its last access point, which stops the router with
# DRT-1231 once it rips that net up. The net then loses its wires, gets a
# global route and the router starts again.
proc eco_detailed_route {args} {
  set report_dir $::env(REPORT_DIR)
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $report_dir/eco_droute_$attempt.log
    set failed [catch {
      tee -file $log [list detailed_route \
        -output_drc $report_dir/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1 {*}$args]
    } message]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }

    set nets [eco_access_nets $log]
    global_route -start_incremental
    eco_touch $nets
    puts "eco: wires of [eco_unroute $nets] nets without pin access removed"
    global_route -end_incremental -allow_congestion
  }
  error "eco: detailed routing stopped on pin access $attempt times"
}

# A cell takes another master of the same outline and pins. The database
# swap keeps the instance, its name and its wires, and the timer follows
# it by the database's callbacks. Names need no lookup, so those with
# escaped brackets (most registers) are handled as any other.
proc eco_set_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for [$inst getName]"
  }
  if {![$inst swapMaster $master]} {
    error "[$inst getName] did not take the master $master_name"
  }
}
