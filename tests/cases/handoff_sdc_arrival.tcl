# ==============================================================
# handoff_sdc_arrival.tcl
# Deliberate fault: one clock arrival 2 ps late
# ==============================================================

# tclsh tests/cases/handoff_sdc_arrival.tcl FILE, with FILE naming the
# hand-off constraints to damage in place.

set file [lindex $argv 0]
set channel [open $file]
set text [read $channel]
close $channel

if {![regexp {\nset (\w+_late) +([0-9.]+)\n} $text line name value]} {
  error "no late arrival in $file"
}
set moved [format "\nset %s %.3f\n" $name [expr {$value + 2.0}]]
set text [string map [list $line $moved] $text]

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$file: $name moved from $value to [expr {$value + 2.0}] ps"
