# ==============================================================
# handoff_sdc_helper.tcl
# Deliberate fault: hand-off constraints that source the helper
# ==============================================================

# tclsh tests/cases/handoff_sdc_helper.tcl FILE, with FILE naming the
# hand-off constraints to damage in place.

set file [lindex $argv 0]
set channel [open $file]
set text [read $channel]
close $channel

# The first clock goes back to at_mean_arrival, as in the flow's own
# constraints, while its port delays keep the written arrivals.
set count [regsub {\nset (\w+)_arrival \{-clock (\w+)\}\n} $text \
  "\nsource /opt/signoff/sdc.tcl\nset \\1_arrival \[at_mean_arrival \\2\]\n" text]
if {$count != 1} {
  error "no resolved clock in $file"
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "$file: sources /opt/signoff/sdc.tcl again"
