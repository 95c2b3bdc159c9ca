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
  foreach corner [string tolower $::env(PLACE_CORNERS)] {
    read_spef -corner $corner $spef
  }
}

# Only new and resized cells move in legalization.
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
