# ==============================================================
# window_route.tcl
# Routing of changed nets in scratch windows
# ==============================================================

# The detailed router visits every tile of the die and loads its wires
# in every pass, whatever guides it is given (runs/r07_eco_trial.rst), so
# the changed nets are routed in scratch sessions that hold a window
# around their pins. Every other wire there is held as fixed special
# wiring, and the new wires are copied back by net name.

set ::window_script_dir [file dirname [file normalize [info script]]]

# Opcodes and flags of the database's wire encoding (dbWireCodec.h)
array set ::window_op {
  path 0  short 1  junction 2  rule 3  x 4  y 5  colinear 6  via 7
  tech_via 8  iterm 9  bterm 10  operand 11  property 12  vwire 13
  rect 14  nop 15  color 16  via_color 17
}
set ::window_op_mask   0x1f
set ::window_flag_high 0x80
set ::window_wire_mask 0xe0

# ==============================================================
# Wires as the database holds them
# ==============================================================

proc window_raw {wire} {
  set length [$wire length]
  set opcodes {}
  set operands {}
  for {set i 0} {$i < $length} {incr i} {
    lappend opcodes [$wire getOpcode $i]
    lappend operands [$wire getData $i]
  }
  return [list $opcodes $operands]
}

# A layer rule by its id. The scripting interface takes no unsigned id,
# so the rules of the block or of the technology are looked up by id.
proc window_layer_rule {block opcode operand} {
  set owner [expr {$opcode & $::window_flag_high ? $block : [$block getTech]}]
  foreach rule [$owner getNonDefaultRules] {
    foreach layer [[$block getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getId] == $operand} {
        return $layer_rule
      }
    }
  }
  error "window: no layer rule $operand in [$block getName]"
}

# Point and layer in force at a junction, walking back from its index
proc window_junction {block opcodes operands index} {
  global window_op window_op_mask window_flag_high
  set tech [$block getTech]
  set x {}
  set y {}
  set layer {}
  while {$index >= 0} {
    set opcode [lindex $opcodes $index]
    set operand [lindex $operands $index]
    switch -- [expr {$opcode & $window_op_mask}] \
      $window_op(path) - $window_op(short) {
        if {$layer eq {}} {
          set layer [odb::dbTechLayer_getTechLayer $tech $operand]
        }
      } $window_op(junction) {
        set index $operand
        continue
      } $window_op(x) {
        if {$x eq {}} { set x $operand }
      } $window_op(y) {
        if {$y eq {}} { set y $operand }
      } $window_op(via) - $window_op(tech_via) {
        if {$layer eq {}} {
          if {($opcode & $window_op_mask) == $window_op(via)} {
            set via [odb::dbVia_getVia $block $operand]
          } else {
            set via [odb::dbTechVia_getTechVia $tech $operand]
          }
          set layer [expr {$opcode & $window_flag_high ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    if {$x ne {} && $y ne {} && $layer ne {}} {
      return [list $x $y $layer]
    }
    incr index -1
  }
  error "window: junction without point in a wire of [$block getName]"
}

proc window_segment {layer x0 y0 ext0 has0 x1 y1 ext1 has1 half extension} {
  set end0 [expr {$has0 ? $ext0 : $extension}]
  set end1 [expr {$has1 ? $ext1 : $extension}]
  if {$x1 == $x0} {
    if {$y1 > $y0} {
      set box [list [expr {$x1 - $half}] [expr {$y0 - $end0}] [expr {$x1 + $half}] [expr {$y1 + $end1}]]
    } elseif {$y1 < $y0} {
      set box [list [expr {$x1 - $half}] [expr {$y1 - $end1}] [expr {$x1 + $half}] [expr {$y0 + $end0}]]
    } else {
      set box [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
    }
  } elseif {$y1 == $y0} {
    if {$x1 > $x0} {
      set box [list [expr {$x0 - $end0}] [expr {$y1 - $half}] [expr {$x1 + $end1}] [expr {$y1 + $half}]]
    } else {
      set box [list [expr {$x1 - $end1}] [expr {$y1 - $half}] [expr {$x0 + $end0}] [expr {$y1 + $half}]]
    }
  } else {
    error "window: diagonal segment ($x0 $y0) ($x1 $y1)"
  }
  return [concat rect [$layer getName] $box]
}

# Shapes of a wire: {rect LAYER x1 y1 x2 y2} and {via NAME x y}. The walk
# follows the database's own shape iterator, which the scripting
# interface leaves out, with its default extensions, wrong-way widths and
# patches (RECT).
proc window_wire_shapes {wire} {
  global window_op window_op_mask window_flag_high
  set block [$wire getBlock]
  set tech [$block getTech]
  lassign [window_raw $wire] opcodes operands
  set count [llength $opcodes]
  set shapes {}
  set layer NULL
  set half 0
  set has_width 0
  set points 0
  set x0 0
  set y0 0
  set ext0 0
  set has0 0
  set i 0
  while {$i < $count} {
    set opcode [lindex $opcodes $i]
    set operand [lindex $operands $i]
    incr i
    switch -- [expr {$opcode & $window_op_mask}] \
      $window_op(path) - $window_op(short) - $window_op(vwire) {
        set layer [odb::dbTechLayer_getTechLayer $tech $operand]
        set points 0
        set half [expr {[$layer getWidth] >> 1}]
      } $window_op(junction) {
        lassign [window_junction $block $opcodes $operands $operand] x0 y0 layer
        set ext0 0
        set has0 0
        set points 0
        set half [expr {[$layer getWidth] >> 1}]
      } $window_op(rule) {
        set half [expr {[[window_layer_rule $block $opcode $operand] getWidth] >> 1}]
        set has_width 1
      } $window_op(x) {
        set x1 $operand
        if {$points == 0} {
          set opcode [lindex $opcodes $i]
          set y1 [lindex $operands $i]
          incr i
        } else {
          set y1 $y0
        }
        set ext1 0
        set has1 0
        if {$opcode & $window_flag_high} {
          set ext1 [lindex $operands $i]
          set has1 1
          incr i
        }
        if {[incr points] == 1} {
          lassign [list $x1 $y1 $ext1 $has1] x0 y0 ext0 has0
          continue
        }
        set width $half
        if {!$has_width && [$layer getDirection] eq "VERTICAL"} {
          set width [expr {[$layer getWrongWayWidth] / 2}]
        }
        lappend shapes [window_segment $layer $x0 $y0 $ext0 $has0 $x1 $y1 $ext1 $has1 $width $half]
        lassign [list $x1 $y1 $ext1 $has1] x0 y0 ext0 has0
      } $window_op(y) {
        incr points
        set x1 $x0
        set y1 $operand
        set ext1 0
        set has1 0
        if {$opcode & $window_flag_high} {
          set ext1 [lindex $operands $i]
          set has1 1
          incr i
        }
        set width $half
        if {!$has_width && [$layer getDirection] eq "HORIZONTAL"} {
          set width [expr {[$layer getWrongWayWidth] / 2}]
        }
        lappend shapes [window_segment $layer $x0 $y0 $ext0 $has0 $x1 $y1 $ext1 $has1 $width $half]
        lassign [list $x1 $y1 $ext1 $has1] x0 y0 ext0 has0
      } $window_op(colinear) {
        incr points
        if {$opcode & $window_flag_high} {
          set ext0 $operand
          set has0 1
        } elseif {$has0} {
          set ext0 0
          set has0 0
        } elseif {$points > 1} {
          lappend shapes [window_segment $layer $x0 $y0 $ext0 $has0 $x0 $y0 0 0 $half $half]
        }
      } $window_op(via) - $window_op(tech_via) {
        if {($opcode & $window_op_mask) == $window_op(via)} {
          set via [odb::dbVia_getVia $block $operand]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $operand]
        }
        set layer [expr {$opcode & $window_flag_high ? [$via getTopLayer] : [$via getBottomLayer]}]
        if {!$has_width} {
          set half [expr {[$layer getWidth] >> 1}]
        }
        set ext0 0
        set has0 0
        lappend shapes [list via [$via getName] $x0 $y0]
      } $window_op(rect) {
        lassign [lrange $operands $i [expr {$i + 2}]] dy1 dx2 dy2
        incr i 3
        lappend shapes [list rect [$layer getName] [expr {$x0 + $operand}] [expr {$y0 + $dy1}] \
                          [expr {$x0 + $dx2}] [expr {$y0 + $dy2}]]
      }
  }
  return $shapes
}

# Raw wire and special wiring of a net, for comparison within a session
proc window_signature {net raw} {
  set text $raw
  foreach swire [$net getSWires] {
    append text " [$swire getWireType]"
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        append text " [$via getName] [$box getViaXY]"
      } else {
        append text " [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
      append text " [$box getWireShapeType] [$box getDirection]"
    }
  }
  return $text
}

# Signatures of every net, and the extent of each regular wire's points
proc window_scan {block} {
  global window_op window_op_mask
  set signatures [dict create]
  set extents [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures $name [window_signature $net {}]
      continue
    }
    set raw [window_raw $wire]
    dict set signatures $name [window_signature $net $raw]
    lassign $raw opcodes operands
    set xs {}
    set ys {}
    foreach opcode $opcodes operand $operands {
      set code [expr {$opcode & $window_op_mask}]
      if {$code == $window_op(x)} {
        lappend xs $operand
      } elseif {$code == $window_op(y)} {
        lappend ys $operand
      }
    }
    if {$xs ne {} && $ys ne {}} {
      dict set extents $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return [list $signatures $extents]
}

# ==============================================================
# Windows
# ==============================================================

proc window_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc window_clip {box window} {
  lassign $box x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  set x1 [expr {max($x1, $wx1)}]
  set y1 [expr {max($y1, $wy1)}]
  set x2 [expr {min($x2, $wx2)}]
  set y2 [expr {min($y2, $wy2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

proc window_pin_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set rect [$iterm getBBox]
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {$boxes eq {}} {
    error "window: net [$net getName] has no pins"
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x1 $y1 $x2 $y2]
}

# Each net's pin box grows by the margin, and boxes that overlap merge
# until none does, so that a net lies in exactly one window.
proc window_boxes {block nets margin} {
  set windows {}
  foreach net $nets {
    lassign [window_pin_box $net] x1 y1 x2 y2
    lappend windows [list [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                             [expr {$x2 + $margin}] [expr {$y2 + $margin}]] [list $net]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $windows] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $windows]} {incr j} {
        lassign [lindex $windows $i] a nets_a
        lassign [lindex $windows $j] b nets_b
        if {![window_overlap $a $b]} continue
        lassign $a ax1 ay1 ax2 ay2
        lassign $b bx1 by1 bx2 by2
        set box [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                      [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        set windows [lreplace $windows $j $j]
        lset windows $i [list $box [concat $nets_a $nets_b]]
        set merged 1
        break
      }
    }
  }
  set die [$block getDieArea]
  set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  return [lmap window $windows {list [window_clip [lindex $window 0] $die] [lindex $window 1]}]
}

# The scratch die covers every cell that the window overlaps, since the
# global router stops on a pin outside the die (GRT-0028). Growing the
# window itself to whole cells would run along the abutted rows.
proc window_cover {block window} {
  lassign $window x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set cell [window_inst_box $inst]
    if {![window_overlap $cell $window]} continue
    lassign $cell cx1 cy1 cx2 cy2
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    set x2 [expr {max($x2, $cx2)}]
    set y2 [expr {max($y2, $cy2)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

# ==============================================================
# Scratch DEF and held wiring
# ==============================================================

proc window_def_orient {orient} {
  return [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW} $orient]
}

proc window_inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A rectangle as special wiring. The router takes a special box as a path
# along its longer side, whose width must be even: a box odd in both
# sides is held as two boxes one unit narrower, which cover it together.
proc window_held_boxes {box} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dx % 2 == 0 && ($dy % 2 || $dx <= $dy)} {
    return [list [list $x1 $y1 $x2 $y2 VERTICAL]]
  }
  if {$dy % 2 == 0} {
    return [list [list $x1 $y1 $x2 $y2 HORIZONTAL]]
  }
  return [list [list $x1 $y1 [expr {$x2 - 1}] $y2 VERTICAL] [list [expr {$x1 + 1}] $y1 $x2 $y2 VERTICAL]]
}

proc window_connections {net insts window} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[dict exists $insts [[$iterm getInst] getName]]} {
      lappend items "( [[$iterm getInst] getName] [[$iterm getMTerm] getName] )"
    }
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    if {[window_overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $window]} {
      lappend items "( PIN [$bterm getName] )"
    }
  }
  return $items
}

# Writes window.def (rows, tracks, vias, cells as FIXED, pins, guard
# blockages, held nets as special nets, changed nets as nets) and
# held.tcl (the held nets' wiring inside the window) into a folder.
proc window_write {block window die nets extents folder guard} {
  set tech [$block getTech]
  lassign $die wx1 wy1 wx2 wy2
  set changed [dict create]
  foreach net $nets {
    dict set changed [$net getName] $net
  }

  # Cells
  set insts [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[window_overlap [window_inst_box $inst] $window]} {
      dict set insts [$inst getName] $inst
    }
  }

  # Held nets: on the window's cells and pins, or wired through it
  set held [dict create]
  dict for {name inst} $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $changed [$net getName]]} {
        dict set held [$net getName] $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set rect [$bterm getBBox]
    if {$net ne "NULL" && ![dict exists $changed [$net getName]]
        && [window_overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $die]} {
      dict set held [$net getName] $net
    }
  }
  # The extents are of the wires' points, so they grow by a reach of one
  # micron, which covers half widths, extensions, patches and vias.
  set reach [$block getDbUnitsPerMicron]
  set reach_window [list [expr {$wx1 - $reach}] [expr {$wy1 - $reach}] [expr {$wx2 + $reach}] [expr {$wy2 + $reach}]]
  dict for {name extent} $extents {
    if {![dict exists $changed $name] && [window_overlap $extent $reach_window]} {
      dict set held $name [$block findNet $name]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $changed [$net getName]]} {
      dict set held [$net getName] $net
    }
  }

  # Held wiring, clipped to the die
  set stream [open $folder/held.tcl w]
  set shape_count 0
  dict for {name net} $held {
    set lines {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [window_wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via_name x y
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set via [$tech findVia $via_name]
          }
          set rect [$via getBBox]
          set box [list [expr {$x + [$rect xMin]}] [expr {$y + [$rect yMin]}] \
                        [expr {$x + [$rect xMax]}] [expr {$y + [$rect yMax]}]]
          if {[window_overlap $box $die]} {
            lappend lines [list window_held_via $via_name $x $y]
          }
        } else {
          set box [window_clip [lrange $shape 2 5] $die]
          if {$box ne {}} {
            foreach part [window_held_boxes $box] {
              lappend lines [concat window_held_rect [lindex $shape 1] $part]
            }
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![window_overlap $bounds $die]} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lappend lines [concat window_held_via [list [$via getName]] [$box getViaXY]]
        } else {
          foreach part [window_held_boxes [window_clip $bounds $die]] {
            lappend lines [concat window_held_rect [[$box getTechLayer] getName] $part]
          }
        }
      }
    }
    if {$lines eq {} && [window_connections $net $insts $die] eq {}} {
      dict unset held $name
      continue
    }
    puts $stream [list window_held_net $name]
    puts $stream [join $lines \n]
    incr shape_count [llength $lines]
  }
  close $stream

  set stream [open $folder/window.def w]
  puts $stream "VERSION 5.8 ;"
  puts $stream "DIVIDERCHAR \"[$block getHierarchyDelimiter]\" ;"
  puts $stream "BUSBITCHARS \"\[\]\" ;"
  puts $stream "DESIGN [$block getName] ;"
  puts $stream "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
  puts $stream "DIEAREA ( $wx1 $wy1 ) ( $wx2 $wy2 ) ;"

  # Rows and tracks on the full block's grid
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect yMin] < $wy1 || [$rect yMax] > $wy2} continue
    lassign [$row getOrigin] x0 y0
    set step [$row getSpacing]
    set first [expr {max(0, -(($x0 - $wx1) / $step))}]
    set last [expr {min([$row getSiteCount], ($wx2 - $x0) / $step) - 1}]
    if {$last < $first} continue
    puts $stream "ROW [$row getName] [[$row getSite] getName] [expr {$x0 + $first * $step}] $y0\
                  [window_def_orient [$row getOrient]] DO [expr {$last - $first + 1}] BY 1 STEP $step 0 ;"
  }
  foreach grid [$block getTrackGrids] {
    set layer_name [[$grid getTechLayer] getName]
    foreach axis {X Y} low [list $wx1 $wy1] high [list $wx2 $wy2] {
      for {set i 0} {$i < [$grid getNumGridPatterns$axis]} {incr i} {
        lassign [$grid getGridPattern$axis $i] origin count step
        set first [expr {max(0, -(($origin - $low) / $step))}]
        set last [expr {min($count - 1, ($high - $origin) / $step)}]
        if {$last < $first} continue
        puts $stream "TRACKS $axis [expr {$origin + $first * $step}] DO [expr {$last - $first + 1}] STEP $step LAYER $layer_name ;"
      }
    }
  }

  # Vias of the block
  set vias [$block getVias]
  puts $stream "VIAS [llength $vias] ;"
  foreach via $vias {
    set rule [$via getViaGenerateRule]
    if {$rule ne "NULL" && [$via hasParams]} {
      set p [$via getViaParams]
      puts $stream "- [$via getName] + VIARULE [$rule getName]\
        + CUTSIZE [$p getXCutSize] [$p getYCutSize]\
        + LAYERS [[$p getBottomLayer] getName] [[$p getCutLayer] getName] [[$p getTopLayer] getName]\
        + CUTSPACING [$p getXCutSpacing] [$p getYCutSpacing]\
        + ENCLOSURE [$p getXBottomEnclosure] [$p getYBottomEnclosure] [$p getXTopEnclosure] [$p getYTopEnclosure]\
        + ROWCOL [$p getNumCutRows] [$p getNumCutCols]\
        + ORIGIN [$p getXOrigin] [$p getYOrigin]\
        + OFFSET [$p getXBottomOffset] [$p getYBottomOffset] [$p getXTopOffset] [$p getYTopOffset] ;"
    } else {
      set rects {}
      foreach box [$via getBoxes] {
        lappend rects "+ RECT [[$box getTechLayer] getName] ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] )"
      }
      puts $stream "- [$via getName] [join $rects { }] ;"
    }
  }
  puts $stream "END VIAS"

  # Non-default rules of the changed nets, where the block defines them
  set rules [dict create]
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule isBlockRule]} {
      dict set rules [$rule getName] $rule
    }
  }
  if {[dict size $rules]} {
    puts $stream "NONDEFAULTRULES [dict size $rules] ;"
    dict for {name rule} $rules {
      set text "- $name"
      if {[$rule getHardSpacing]} {
        append text " + HARDSPACING"
      }
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        append text " + LAYER [$layer getName] WIDTH [$layer_rule getWidth]"
        if {[$layer_rule getSpacing]} {
          append text " SPACING [$layer_rule getSpacing]"
        }
        if {[$layer_rule getWireExtension]} {
          append text " WIREEXTENSION [$layer_rule getWireExtension]"
        }
      }
      puts $stream "$text ;"
    }
    puts $stream "END NONDEFAULTRULES"
  }

  puts $stream "COMPONENTS [dict size $insts] ;"
  dict for {name inst} $insts {
    lassign [$inst getLocation] x y
    puts $stream "- $name [[$inst getMaster] getName] + FIXED ( $x $y ) [window_def_orient [$inst getOrient]] ;"
  }
  puts $stream "END COMPONENTS"

  set pins {}
  foreach bterm [$block getBTerms] {
    set rect [$bterm getBBox]
    if {[$bterm getNet] eq "NULL"} continue
    if {![window_overlap [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $die]} continue
    set text "- [$bterm getName] + NET [[$bterm getNet] getName]"
    if {[[$bterm getNet] isSpecial] || ![dict exists $changed [[$bterm getNet] getName]]} {
      append text " + SPECIAL"
    }
    append text " + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      append text " + PORT"
      foreach box [$bpin getBoxes] {
        append text " + LAYER [[$box getTechLayer] getName] ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] )"
      }
      append text " + FIXED ( 0 0 ) N"
    }
    lappend pins "$text ;"
  }
  puts $stream "PINS [llength $pins] ;"
  puts $stream [join $pins \n]
  puts $stream "END PINS"

  # New wires keep a guard inside the window's edges, beyond which lie
  # wires of the full block that the scratch die leaves out. The ring
  # between the window and the die is blocked too.
  set full [$block getDieArea]
  lassign $window x1 y1 x2 y2
  if {$x1 > [$full xMin]} { set x1 [expr {$x1 + $guard}] }
  if {$y1 > [$full yMin]} { set y1 [expr {$y1 + $guard}] }
  if {$x2 < [$full xMax]} { set x2 [expr {$x2 - $guard}] }
  if {$y2 < [$full yMax]} { set y2 [expr {$y2 - $guard}] }
  set bands {}
  foreach band [list [list $wx1 $wy1 $x1 $wy2] [list $x2 $wy1 $wx2 $wy2] \
                     [list $x1 $wy1 $x2 $y1] [list $x1 $y2 $x2 $wy2]] {
    lassign $band bx1 by1 bx2 by2
    if {$bx1 < $bx2 && $by1 < $by2} {
      lappend bands $band
    }
  }
  set blockages {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    foreach band $bands {
      lassign $band x1 y1 x2 y2
      lappend blockages "- LAYER [$layer getName] RECT ( $x1 $y1 ) ( $x2 $y2 ) ;"
    }
  }
  if {$blockages ne {}} {
    puts $stream "BLOCKAGES [llength $blockages] ;"
    puts $stream [join $blockages \n]
    puts $stream "END BLOCKAGES"
  }

  puts $stream "SPECIALNETS [dict size $held] ;"
  dict for {name net} $held {
    puts $stream "- $name [join [window_connections $net $insts $die] { }] + USE [$net getSigType] ;"
  }
  puts $stream "END SPECIALNETS"

  puts $stream "NETS [llength $nets] ;"
  foreach net $nets {
    set text "- [$net getName] [join [window_connections $net $insts $die] { }] + USE [$net getSigType]"
    if {[$net getNonDefaultRule] ne "NULL"} {
      append text " + NONDEFAULTRULE [[$net getNonDefaultRule] getName]"
    }
    puts $stream "$text ;"
  }
  puts $stream "END NETS"
  puts $stream "END DESIGN"
  close $stream

  return [list [dict size $insts] [dict size $held] $shape_count]
}

# ==============================================================
# Copy of the new wires
# ==============================================================

proc window_wire_type {opcode} {
  return [dict get {0 NONE 32 COVER 64 FIXED 96 ROUTED 128 NOSHIELD} [expr {$opcode & $::window_wire_mask}]]
}

proc window_via_copy {block source} {
  set via [$block findVia [$source getName]]
  if {$via ne "NULL"} {
    set have [lsort [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    set want [lsort [lmap box [$source getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    if {$have ne $want} {
      error "window: via [$source getName] differs between the window and the block"
    }
    return $via
  }
  set tech [$block getTech]
  set via [odb::dbVia_create $block [$source getName]]
  foreach box [$source getBoxes] {
    odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "window: via [$source getName] added to the block"
  return $via
}

# The window's wire of a net is encoded again on the net of the block,
# step by step, with layers, vias, rules and pins found by name.
proc window_copy_wire {source net} {
  global window_op window_op_mask window_flag_high
  set block [$net getBlock]
  set tech [$block getTech]
  set source_block [$source getBlock]
  set source_tech [$source_block getTech]
  lassign [window_raw $source] opcodes operands
  set count [llength $opcodes]

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set points 0
  set x0 0
  set y0 0
  set i 0
  while {$i < $count} {
    set opcode [lindex $opcodes $i]
    set operand [lindex $operands $i]
    incr i
    set code [expr {$opcode & $window_op_mask}]
    switch -- $code \
      $window_op(path) {
        set layer [$tech findLayer [[odb::dbTechLayer_getTechLayer $source_tech $operand] getName]]
        set type [window_wire_type $opcode]
        set points 0
        if {$i < $count && ([lindex $opcodes $i] & $window_op_mask) == $window_op(rule)} {
          set rule [window_rule_copy $block $source_block [lindex $opcodes $i] [lindex $operands $i]]
          incr i
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      } $window_op(x) - $window_op(y) - $window_op(colinear) {
        if {$code == $window_op(x)} {
          set x0 $operand
          if {$points == 0} {
            set opcode [lindex $opcodes $i]
            set y0 [lindex $operands $i]
            incr i
          }
        } elseif {$code == $window_op(y)} {
          set y0 $operand
        }
        incr points
        if {$code == $window_op(colinear)} {
          if {$opcode & $window_flag_high} {
            $encoder addPoint $x0 $y0 $operand
          } else {
            $encoder addPoint $x0 $y0
          }
        } elseif {$opcode & $window_flag_high} {
          $encoder addPoint $x0 $y0 [lindex $operands $i]
          incr i
        } else {
          $encoder addPoint $x0 $y0
        }
      } $window_op(via) {
        $encoder addVia [window_via_copy $block [odb::dbVia_getVia $source_block $operand]]
      } $window_op(tech_via) {
        $encoder addTechVia [$tech findVia [[odb::dbTechVia_getTechVia $source_tech $operand] getName]]
      } $window_op(rect) {
        lassign [lrange $operands $i [expr {$i + 2}]] dy1 dx2 dy2
        incr i 3
        $encoder addRect $operand $dy1 $dx2 $dy2
      } $window_op(iterm) {
        set source_iterm [odb::dbITerm_getITerm $source_block $operand]
        set inst [$block findInst [[$source_iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$source_iterm getMTerm] getName]]
      } $window_op(bterm) {
        $encoder addBTerm [$block findBTerm [[odb::dbBTerm_getBTerm $source_block $operand] getName]]
      } $window_op(property) - $window_op(nop) - $window_op(color) - $window_op(via_color) {
        if {$operand != 0} {
          $encoder clear
          error "window: [$net getName] carries a wire attribute ($code $operand) that the copy does not take"
        }
      } default {
        $encoder clear
        error "window: [$net getName] has a wire step ($code) that the copy does not take"
      }
  }
  $encoder end
  return $wire
}

proc window_rule_copy {block source_block opcode operand} {
  set source [window_layer_rule $source_block $opcode $operand]
  if {$opcode & $::window_flag_high} {
    set rule [$block findNonDefaultRule [[$source getNonDefaultRule] getName]]
  } else {
    set rule [[$block getTech] findNonDefaultRule [[$source getNonDefaultRule] getName]]
  }
  if {$rule eq "NULL"} {
    error "window: no rule [[$source getNonDefaultRule] getName] in the block"
  }
  return [$rule getLayerRule [[$block getTech] findLayer [[$source getLayer] getName]]]
}

# A wire written in names, so that two databases can be compared
proc window_wire_text {wire} {
  global window_op window_op_mask
  set block [$wire getBlock]
  set tech [$block getTech]
  lassign [window_raw $wire] opcodes operands
  set text {}
  foreach opcode $opcodes operand $operands {
    set code [expr {$opcode & $window_op_mask}]
    if {$code == $window_op(path) || $code == $window_op(short) || $code == $window_op(vwire)} {
      set operand [[odb::dbTechLayer_getTechLayer $tech $operand] getName]
    } elseif {$code == $window_op(via)} {
      set operand [[odb::dbVia_getVia $block $operand] getName]
    } elseif {$code == $window_op(tech_via)} {
      set operand [[odb::dbTechVia_getTechVia $tech $operand] getName]
    } elseif {$code == $window_op(iterm)} {
      set operand [[odb::dbITerm_getITerm $block $operand] getName]
    } elseif {$code == $window_op(bterm)} {
      set operand [[odb::dbBTerm_getBTerm $block $operand] getName]
    } elseif {$code == $window_op(rule)} {
      set rule [window_layer_rule $block $opcode $operand]
      set operand "[[$rule getNonDefaultRule] getName]/[[$rule getLayer] getName]"
    }
    lappend text "$opcode:$operand"
  }
  return $text
}

# Wire and special wiring of a net in names, to compare two databases
proc window_net_text {net} {
  set text {}
  if {[$net getWire] ne "NULL"} {
    set text [window_wire_text [$net getWire]]
  }
  return [window_signature $net $text]
}

# ==============================================================
# Checks
# ==============================================================

# Nets with two or more pins and no wire, special nets aside
proc window_unrouted {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Pins of a net that no shape of its wire touches
proc window_open_pins {net} {
  set wire [$net getWire]
  set pins {}
  foreach iterm [$net getITerms] {
    set rect [$iterm getBBox]
    lappend pins [$iterm getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    lappend pins [$bterm getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {$wire eq "NULL"} {
    return [dict keys $pins]
  }
  set block [$net getBlock]
  set boxes {}
  foreach shape [window_wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [[$block getTech] findVia $name]
      }
      set rect [$via getBBox]
      lappend boxes [list [expr {$x + [$rect xMin]}] [expr {$y + [$rect yMin]}] \
                          [expr {$x + [$rect xMax]}] [expr {$y + [$rect yMax]}]]
    } else {
      lappend boxes [lrange $shape 2 5]
    }
  }
  set open {}
  dict for {name pin} $pins {
    lassign $pin px1 py1 px2 py2
    set touched 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend open $name
    }
  }
  return $open
}

proc window_peak_memory {} {
  set stream [open /proc/self/status]
  set text [read $stream]
  close $stream
  regexp {VmHWM:\s+(\d+)} $text -> kilobytes
  return $kilobytes
}

# ==============================================================
# Routing of the changed nets
# ==============================================================

# nets: nets of the session's block whose wires were removed. The work
# folder keeps each window's DEF, held wiring, logs and routed database.
proc window_route {nets folder} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(([info exists ::env(ECO_WINDOW_MARGIN)] ? $::env(ECO_WINDOW_MARGIN) : 10) * $dbu)}]
  set guard [expr {round(([info exists ::env(ECO_WINDOW_GUARD)] ? $::env(ECO_WINDOW_GUARD) : 1) * $dbu)}]
  set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
  if {$margin < 2 * $guard} {
    error "window: margin [expr {$margin / double($dbu)}] um is less than twice the guard"
  }

  # Input
  set changed [dict create]
  set single {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend single [$net getName]
      continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
      error "window: [$net getName] still has wires"
    }
    if {[$net isSpecial]} {
      error "window: [$net getName] is a special net"
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED}} {
        error "window: [[$iterm getInst] getName] on [$net getName] is not placed"
      }
    }
    dict set changed [$net getName] $net
  }
  if {$single ne {}} {
    puts "window: [llength $single] nets with fewer than two pins need no wires: [lrange $single 0 9]"
  }
  set unrouted [lmap name [window_unrouted $block] {
    if {[dict exists $changed $name]} continue
    set name
  }]
  if {$unrouted ne {}} {
    error "window: [llength $unrouted] nets outside the change have no wires at the start: [lrange $unrouted 0 9]"
  }
  lassign [window_scan $block] before extents
  puts "window: [dict size $changed] nets to route, [dict size $before] nets in the block,\
        scan [expr {[clock seconds] - $start}] s"

  # Windows, each routed in a session of its own
  file mkdir $folder
  set windows [window_boxes $block [dict values $changed] $margin]
  set index 0
  set markers 0
  set scratch_peak 0
  foreach window $windows {
    lassign $window box members
    set die [window_cover $block $box]
    incr index
    set window_folder $folder/window_$index
    file delete -force $window_folder
    file mkdir $window_folder
    lassign [window_write $block $box $die $members $extents $window_folder $guard] cell_count held_count shape_count
    set stream [open $window_folder/nets.txt w]
    puts $stream [join [lmap net $members {$net getName}] \n]
    close $stream
    puts [format "window %d: %.2f %.2f %.2f %.2f um (die %.2f %.2f %.2f %.2f), %d nets, %d cells, %d held nets, %d held shapes" \
            $index {*}[lmap value [concat $box $die] {expr {$value / double($dbu)}}] \
            [llength $members] $cell_count $held_count $shape_count]

    set window_start [clock seconds]
    set ::env(WINDOW_DIR) $window_folder
    set command [list openroad -no_init -no_splash -threads $threads -exit $::window_script_dir/window_scratch.tcl]
    if {[catch {exec {*}$command > $window_folder/scratch.log 2>@1} message]} {
      set stream [open $window_folder/scratch.log]
      set log [split [read $stream] \n]
      close $stream
      puts [join [lrange $log end-30 end] \n]
      error "window $index: scratch session failed ($window_folder/scratch.log)"
    }
    set stream [open $window_folder/result.txt]
    set result [read $stream]
    close $stream
    set violations "no violation count in the log"
    set stream [open $window_folder/scratch.log]
    foreach line [split [read $stream] \n] {
      if {[string match {*DRT-0199*} $line]} {
        set violations $line
      }
    }
    close $stream
    puts "window $index: last router report: [string trim $violations]"
    set window_markers [dict get $result markers]
    incr markers $window_markers
    set scratch_peak [expr {max($scratch_peak, [dict get $result peak_kb])}]
    puts [format "window %d: markers %d, nets routed %d of %d, %d s, scratch peak %.2f GB" \
            $index $window_markers [dict get $result routed] [llength $members] \
            [expr {[clock seconds] - $window_start}] [expr {[dict get $result peak_kb] / 1048576.0}]]

    # Copy back, checked step by step against the window's wire
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $window_folder/routed.odb
    set scratch_block [[$scratch getChip] getBlock]
    foreach net $members {
      set source [$scratch_block findNet [$net getName]]
      if {$source eq "NULL" || [$source getWire] eq "NULL"} {
        error "window $index: [$net getName] has no wire in the window"
      }
      set source [$source getWire]
      set wire [window_copy_wire $source $net]
      if {[window_wire_text $wire] ne [window_wire_text $source]} {
        error "window $index: the copy of [$net getName] differs from its window wire"
      }
    }
    odb::dbDatabase_destroy $scratch
  }

  # Every other net as it was, every changed net wired to its pins
  lassign [window_scan $block] after
  set differ {}
  dict for {name signature} $before {
    if {[dict exists $changed $name]} continue
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
      lappend differ $name
    }
  }
  set open {}
  dict for {name net} $changed {
    foreach pin [window_open_pins $net] {
      lappend open "$name/$pin"
    }
  }
  set unrouted [window_unrouted $block]

  set peak [window_peak_memory]
  puts [format "window_route: %d nets in %d windows, markers %d, pins not reached %d, nets without wires %d" \
          [dict size $changed] [llength $windows] $markers [llength $open] [llength $unrouted]]
  puts [format "window_route: nets outside the change with other wiring: %d of %d" \
          [llength $differ] [expr {[dict size $before] - [dict size $changed]}]]
  puts [format "window_route: %d s, peak %.2f GB in this session, %.2f GB in a window session" \
          [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}] [expr {$scratch_peak / 1048576.0}]]

  if {$markers || $open ne {} || $unrouted ne {} || $differ ne {}} {
    foreach name [lrange $differ 0 9] {
      puts "window_route: other wiring on $name"
    }
    foreach pin [lrange $open 0 9] {
      puts "window_route: pin not reached $pin"
    }
    error "window_route: failed"
  }
}
