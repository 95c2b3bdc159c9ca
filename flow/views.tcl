# ==============================================================
# views.tcl
# Hand-off views from the final database
# ==============================================================

set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set design    $::env(DESIGN)
set view      $::env(VIEW)
if {$view ni {def lef netlist spef lib}} {
  error "unknown view $view"
}

set start_db $build_dir/final.odb
source flow/load.tcl

file mkdir $views_dir
set block [ord::get_db_block]

# A view is written under a temporary name and takes its own name once
# its check has passed, so that make writes it again after a failure.
proc unchecked {target} {
  return [file rootname $target].unchecked[file extension $target]
}

proc fail {file message} {
  file delete $file
  error "[file tail $file]: $message"
}

proc accept {file target} {
  file rename -force $file $target
  puts "[file tail $target] passed its check"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# ==============================================================
# DEF for the stream-out
# ==============================================================

if {$view eq "def"} {
  write_def [unchecked $build_dir/final.def]
  file rename -force [unchecked $build_dir/final.def] $build_dir/final.def
}

# ==============================================================
# Abstract
# ==============================================================

if {$view eq "lef"} {
  set target $views_dir/$design.lef
  set file [unchecked $target]
  write_abstract_lef -bloat_occupied_layers $file

  # Size and pins, with the direction and the layers of each
  set size {}
  set pins {}
  set pin {}
  foreach line [split [read_text $file] \n] {
    if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size "[format %.3f $width] BY [format %.3f $height]"
    } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set direction {}
      set layers {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s+DIRECTION (\w+) ;} $line -> value]} {
      set direction $value
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      lappend layers $layer
    } elseif {$line eq "  END $pin"} {
      dict set pins $pin [list $direction [lsort -unique $layers]]
      set pin {}
    }
  }

  set die [$block getDieArea]
  set die_size "[microns [$die dx]] BY [microns [$die dy]]"
  if {$size ne $die_size} {
    fail $file "SIZE is '$size', die $die_size"
  }

  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set expected [list [$bterm getIoType] [lsort -unique $layers]]
    if {![dict exists $pins $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $pins $name] ne $expected} {
      lappend wrong "$name is [dict get $pins $name], port $expected"
    }
  }
  if {[dict size $pins] != [llength [$block getBTerms]]} {
    lappend wrong "[dict size $pins] pins for [llength [$block getBTerms]] ports"
  }
  if {[llength $wrong]} {
    fail $file "[llength $wrong] pins differ from the ports: [lrange $wrong 0 9]"
  }
  puts "abstract: [dict size $pins] pins, size $size"
  accept $file $target
}

# ==============================================================
# Netlist
# ==============================================================

if {$view eq "netlist"} {
  set target $views_dir/$design.v
  set file [unchecked $target]

  # Taps, fillers and decaps have no signal pins and stay out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file

  # Instances by master, in the database and in the file
  set expected {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical} {
      dict incr expected $master
    }
  }
  set written {}
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\(} $line -> master] && $master ne "module"} {
      dict incr written $master
    }
  }
  set wrong {}
  foreach master [lsort [dict keys [dict merge $expected $written]]] {
    set count_db   [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set count_file [expr {[dict exists $written $master] ? [dict get $written $master] : 0}]
    if {$count_db != $count_file} {
      lappend wrong "$master $count_file for $count_db"
    }
  }
  if {[llength $wrong]} {
    fail $file "instances differ from the database: [lrange $wrong 0 9]"
  }
  set count 0
  dict for {master number} $written { incr count $number }
  puts "netlist: $count instances of [dict size $written] masters"
  accept $file $target
}

# ==============================================================
# Parasitics
# ==============================================================

if {$view eq "spef"} {
  set target $views_dir/$design.spef
  set file [unchecked $target]

  # Every signal net with two or more pins must be routed, or its
  # parasitics would be missing from the file without a message.
  set routed {}
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    } elseif {$pins > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    fail $file "[llength $open] of [expr {[llength $open] + [llength $routed]}] signal nets have no wires, such as [lrange $open 0 4]"
  }

  # The kit's rules describe one process corner, so every timing view
  # reads this one file.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $file

  # Net names of the D_NETs, through the name map
  set names {}
  set extracted {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      dict set extracted [string map {\\ {}} $name] 1
    }
  }
  close $channel

  set missing {}
  foreach name $routed {
    if {![dict exists $extracted [string map {\\ {}} $name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing] || ![llength $routed]} {
    fail $file "[llength $missing] of [llength $routed] routed nets have no D_NET, such as [lrange $missing 0 4]"
  }
  puts "parasitics: [dict size $extracted] nets"
  accept $file $target
}

# ==============================================================
# Timing model of one corner
# ==============================================================

if {$view eq "lib"} {
  # The make rule loads one corner, because a session with several
  # gives every corner's model the slow clock-to-output.
  set corner [string toupper $::env(PLACE_CORNERS)]
  if {[llength $corner] != 1} {
    error "one corner a session, not $corner"
  }
  set target $views_dir/${design}_$corner.lib
  set file [unchecked $target]

  read_spef $views_dir/$design.spef

  # func_model.sdc is func.sdc without its set_driving_cell, derived by
  # views.mk. Port budgets count from the tree's mean arrival once it is
  # built.
  set ::clock_tree_built 1
  read_sdc $build_dir/func_model.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design $file

  # Pins and arcs of the model
  set directions {}
  set arcs {}
  foreach chunk [lrange [split [string map [list "    pin(" \x01] [read_text $file]] \x01] 1 end] {
    regexp {^"([^"]+)"} $chunk -> pin
    regexp {direction : (\w+)} $chunk -> direction
    dict set directions $pin $direction
    dict set arcs $pin {}
    foreach {-> related type} [regexp -all -inline {related_pin : "(\S+)";\s+timing_type : (\w+);} $chunk] {
      dict lappend arcs $pin "$type $related"
    }
  }

  # Every signal port as a pin of the model
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    }
  }
  set wrong {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies} continue
    if {![dict exists $directions $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $directions $name] ne [get_property $port direction]} {
      lappend wrong "$name is [dict get $directions $name]"
    }
  }

  # A port that STA times against a clock needs the matching arc, setup
  # and hold on an input and clock-to-output on an output. One search
  # gives the worst path to each endpoint, which reaches every output
  # and nearly every input.
  set searches {
    -from inputs  max startpoint setup  {setup_(rising|falling)}
    -from inputs  min startpoint hold   {hold_(rising|falling)}
    -to   outputs max endpoint   output {(rising|falling)_edge}
  }
  foreach {option ports delay end check type} $searches {
    set paths [find_timing_paths $option [all_$ports] -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1]
    set checked {}
    foreach path $paths {
      set launch  [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "NULL" || $capture eq "NULL"} continue
      set pin [get_full_name [get_property $path $end]]
      set clock [expr {$end eq "startpoint" ? $capture : $launch}]
      set related [get_full_name [lindex [get_property $clock sources] 0]]
      if {[dict exists $checked $pin,$related] || ![dict exists $arcs $pin]} continue
      dict set checked $pin,$related 1
      if {![llength [lsearch -all -regexp [dict get $arcs $pin] "^$type $related\$"]]} {
        lappend wrong "$pin has no $check arc to $related"
      }
    }
    puts "timing model: $check arcs of [dict size $checked] $ports checked"
  }
  if {[llength $wrong]} {
    fail $file "[llength $wrong] ports differ from the design: [lrange $wrong 0 9]"
  }
  set count 0
  dict for {pin entry} $arcs { incr count [llength $entry] }
  puts "timing model $corner: [dict size $arcs] pins, $count arcs"
  accept $file $target
}
