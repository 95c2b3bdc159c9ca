# ==============================================================
# spares_used_unlisted.tcl
# Deliberate fault: a spare wired in but not listed
# ==============================================================

# openroad -exit tests/cases/spares_used_unlisted.tcl, with FAULT_DB
# naming the database to damage in place.

# The spare check, given the list of used spares, must fail a spare
# that a change has wired in without listing it. An idle spare buffer
# is made a repeater on one load of a nearby functional net, as a
# metal-only change would use it.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The first idle spare buffer of a logic cluster by name
set spare NULL
foreach name [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(tile|channel|strip)_\w+_buf$} [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input ne "NULL" && [tie_driven $input] && ($output eq "NULL" || [$output getITermCount] < 2)} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "no idle spare buffer in $::env(FAULT_DB)"
}
set spare_input  [$spare findITerm A]
set spare_output [$spare findITerm Y]
set tie [$spare_input getNet]

# The nearest functional gate whose output net has a load outside the spares
set spare_box [$spare getBBox]
set source   NULL
set load     NULL
set distance -1
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(NAND|NOR|AND|OR|INV)} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set box [$inst getBBox]
  set gap [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
  if {$distance >= 0 && $gap >= $distance} continue
  foreach other [[$output getNet] getITerms] {
    if {[$other isInputSignal] && ![string match spare_* [[$other getInst] getName]]} {
      set source   [$output getNet]
      set load     $other
      set distance $gap
      break
    }
  }
}
if {$load eq "NULL"} {
  error "no functional net with a load in $::env(FAULT_DB)"
}

# odb refuses to rewire a do-not-touch cell or net, so the marks are
# lifted for the change and put back.
set repeated [odb::dbNet_create $block fault_unlisted_repeat]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$spare_input disconnect
$spare_input connect $source
if {[$spare_output getNet] ne "NULL"} {
  $spare_output disconnect
}
$spare_output connect $repeated
$load disconnect
$load connect $repeated
$tie setDoNotTouch 1
$spare setDoNotTouch 1
puts "[$spare getName] repeats [$source getName] to [[$load getInst] getName]/[[$load getMTerm] getName] on [$repeated getName]"

write_db $::env(FAULT_DB)
