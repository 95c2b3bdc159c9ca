# ==============================================================
# eco2_picture.tcl
# Picture of ECO 2's nets and spares over the layout
# ==============================================================

# Runs in openroad -gui (offscreen), since selection needs the GUI. An
# error leaves the GUI waiting, so every step is caught and exits.
if {[catch {
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_column {file skip} {
  set stream [open $file]
  if {$skip} { gets $stream }
  set values {}
  while {[gets $stream row] >= 0} {
    lappend values [lindex [split $row \t] 0]
  }
  close $stream
  return $values
}

# Changed nets in one colour, used spares in another, and the picture
# framed on both. Tie nets are left out, as they only lose pins.
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
proc grow {box} {
  upvar x0 x0 y0 y0 x1 x1 y1 y1
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach name [read_column $::env(PICTURE_NETS) 0] {
  if {[regexp {^spare_.*_(high|low)$} $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2_picture: no net $name" }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    grow [[$iterm getInst] getBBox]
  }
}
foreach name [read_column $::env(PICTURE_SPARES) 1] {
  select -type Inst -name $name -highlight 1
  grow [[$block findInst $name] getBBox]
}

set margin [expr {5 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]
save_image -area $area -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_OUT)
puts "eco2_picture: area [format {%.1f %.1f %.1f %.1f} {*}$area] um"
} message]} {
  puts "eco2_picture: $message"
  exit 1
}
exit
