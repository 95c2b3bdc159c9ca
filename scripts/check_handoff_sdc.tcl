# ==============================================================
# check_handoff_sdc.tcl
# Hand-off constraints read with the views alone
# ==============================================================

# sta -exit scripts/check_handoff_sdc.tcl, with SDC_FILE naming the
# hand-off constraints, SDC_CORNER their corner, SDC_NETLIST and
# SDC_SPEF the views, SDC_SLACKS the slacks that the OpenROAD session
# of views_sdc.tcl found with the original constraints, and
# SDC_TOLERANCE the difference allowed, in ps.

set failures 0

proc result {passed name detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

proc finish {} {
  global failures sdc
  if {$failures} {
    puts "HANDOFF SDC CHECK FAIL ($failures) [file tail $sdc]"
  } else {
    puts "HANDOFF SDC CHECK PASS [file tail $sdc]"
  }
  exit [expr {$failures ? 1 : 0}]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set sdc       $::env(SDC_FILE)
set corner    [string toupper $::env(SDC_CORNER)]
set tolerance $::env(SDC_TOLERANCE)
foreach file [list $sdc $::env(SDC_NETLIST) $::env(SDC_SPEF) $::env(SDC_SLACKS)] {
  if {![file readable $file]} {
    result 0 inputs "cannot read $file"
    finish
  }
}

# ==============================================================
# Text
# ==============================================================

# The chip has no sign-off installation, so the file must stand alone.
set found {}
set named {}
foreach line [split [read_text $sdc] \n] {
  if {[regexp {^#\s+database\s+\S+\.odb$} $line]} {
    dict set named database 1
  }
  if {[regexp {^#\s+commit\s+[0-9a-f]{40}$} $line]} {
    dict set named commit 1
  }
  if {[regexp {^\s*#} $line]} continue
  foreach {label pattern} {
    source             {^\s*source\M}
    at_mean_arrival    at_mean_arrival
    mean_clock_arrival mean_clock_arrival
    -reference_pin     -reference_pin
    clock_tree_built   clock_tree_built
  } {
    if {[regexp $pattern $line]} {
      lappend found $label
    }
  }
}
result [expr {![llength $found]}] "stands alone" \
  [expr {[llength $found] ? "uses [join [lsort -unique $found] {, }]" : "no helper, file or inner reference pin"}]
result [expr {[dict size $named] == 2}] "source named" \
  [expr {[dict size $named] == 2 ? "database and commit" : "no database or no commit named"}]

# ==============================================================
# Reading
# ==============================================================

# The kit's SIMPLE libraries carry timing groups on output ports, which
# every read reports (STA-1212), as the platform's flow also hides.
suppress_msg 1212

sta::redirect_string_begin
set error [catch {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(SDC_NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SDC_SPEF)
  read_sdc $sdc
} message]
set log [sta::redirect_string_end]
puts -nonewline $log

set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {$error} {
  lappend warnings "Error: $message"
}
result [expr {![llength $warnings]}] "reading" \
  [expr {[llength $warnings] ? "[llength $warnings] warnings or errors, such as [lindex $warnings 0]" \
           : "Liberty $corner, netlist, SPEF and SDC without a warning"}]
if {$error} {
  finish
}

# ==============================================================
# Slacks against the original constraints
# ==============================================================

set reference {}
foreach line [split [string trim [read_text $::env(SDC_SLACKS)]] \n] {
  set kind [lindex $line 0]
  if {$kind eq "port"} {
    dict set reference port [lindex $line 1] [lrange $line 2 3]
  } else {
    dict set reference $kind [lindex $line 1] [lindex $line 2]
  }
}

# Unconstrained ports read INF on both sides.
set largest 0.0
proc differs {value expected} {
  global tolerance largest
  if {$value eq $expected} {
    return 0
  }
  if {![string is double -strict $value] || ![string is double -strict $expected]
      || [string match -nocase *inf* "$value $expected"]} {
    return 1
  }
  set difference [expr {abs($value - $expected)}]
  set largest [expr {max($largest, $difference)}]
  return [expr {$difference > $tolerance}]
}

foreach {kind side label} {worst max "worst setup" worst min "worst hold" tns max "setup TNS" tns min "hold TNS"} {
  set value [expr {$kind eq "worst" ? [worst_slack -$side] : [total_negative_slack -$side]}]
  set expected [dict get $reference $kind $side]
  result [expr {![differs $value $expected]}] $label \
    [format "%.3f ps, %.3f with the original constraints" $value $expected]
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set wrong {}
set count 0
dict for {name expected} [dict get $reference port] {
  if {![dict exists $ports $name]} {
    lappend wrong "$name missing"
    continue
  }
  set port [dict get $ports $name]
  incr count
  set value [list [get_property $port slack_max] [get_property $port slack_min]]
  foreach got $value want $expected side {setup hold} {
    if {[differs $got $want]} {
      lappend wrong "$name $side $got for $want"
    }
  }
}
if {[dict size $ports] != [dict size [dict get $reference port]]} {
  lappend wrong "[dict size $ports] ports for [dict size [dict get $reference port]]"
}
result [expr {![llength $wrong] && $count}] "port slacks" \
  [expr {[llength $wrong] ? "[llength $wrong] differ by more than $tolerance ps, such as [lrange $wrong 0 4]" \
           : [format "%d ports, setup and hold, within %.3f ps (largest %.4f)" $count $tolerance $largest]}]

finish
