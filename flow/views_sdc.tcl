# ==============================================================
# views_sdc.tcl
# Hand-off constraints of one mode and corner
# ==============================================================

set mode     $::env(SDC_MODE)
set source   $::env(SDC_SOURCE)
set target   $::env(SDC_TARGET)
set file     $::env(SDC_UNCHECKED)
set spef     $::env(SDC_SPEF)
set start_db $::env(SDC_DB)
set commit   $::env(SDC_COMMIT)
source flow/load.tcl

set corner [string toupper $::env(PLACE_CORNERS)]
if {[llength $corner] != 1} {
  error "one corner a session, not $corner"
}
if {![regexp {^[0-9a-f]{40}$} $commit]} {
  error "SDC_COMMIT '$commit' is no commit"
}
file delete $file

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ==============================================================
# Constraints as signed off
# ==============================================================

read_spef $spef
set ::clock_tree_built 1
read_sdc $source

# Slacks of the constraints as written, for the check in plain sta.
# The supply ports are not in the netlist view.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set channel [open $::env(SDC_SLACKS) w]
puts $channel "worst max [worst_slack -max]"
puts $channel "worst min [worst_slack -min]"
puts $channel "tns max [total_negative_slack -max]"
puts $channel "tns min [total_negative_slack -min]"
foreach port [get_ports *] {
  if {[get_full_name $port] in $supplies} continue
  puts $channel [list port [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel

# ==============================================================
# Clock arrivals
# ==============================================================

# at_mean_arrival names the register clock pin nearest the mean, and
# OpenSTA counts a -max delay from its late arrival and a -min delay
# from its early one, derates included. Those two arrivals are the
# numbers that replace the pin.
set lines [split [string trimright [read_text $source] \n] \n]
set arrivals {}
foreach line $lines {
  if {![regexp {^set (\w+)_arrival +\[at_mean_arrival (\w+)\]$} $line -> name clock]} continue
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "at_mean_arrival $clock gave '$words' without a reference pin"
  }
  set pin   [lindex $words $index+1]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]

  # A rise at the pin half a period on would come from the falling edge.
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  if {!($early > 0 && $early <= $late && $late < $half)} {
    error "$clock at [get_full_name $pin]: early $early, late $late, half period $half"
  }
  dict set arrivals $name [list $clock [get_full_name $pin] $early $late]
  puts [format "%-10s %-50s early %8.3f  late %8.3f ps" $clock [get_full_name $pin] $early $late]
}
if {![dict size $arrivals]} {
  error "$source calls at_mean_arrival nowhere"
}

# ==============================================================
# Hand-off copy
# ==============================================================

# Port delays take the arrival in an expression, which is aligned
# across the file.
set delay_pattern {^(set_(input|output)_delay +)\{\*\}\$(\w+)_arrival( +)-(max|min)( +)(-?[0-9.]+)( +)(.*)$}
set width 0
foreach line $lines {
  if {[regexp $delay_pattern $line -> head kind name gap1 side gap2 value gap3 tail]} {
    set width [expr {max($width, [string length "\[expr {$value + \$${name}_early}\]"])}]
  }
}

set banner [lrange $lines 0 3]
set ruler  "# [string repeat = 62]"
if {[lindex $banner 0] ne $ruler || [lindex $banner 3] ne $ruler
    || [lindex $banner 1] ne "# [file tail $source]"} {
  error "$source does not open with its banner"
}
set out [list $ruler "# [file tail $target]" \
             "# Mode $mode at $corner for chip integration, in ps and fF" $ruler]

set last_clock [lindex [lsearch -all -regexp $lines {^create_clock }] end]
if {$last_clock eq ""} {
  error "$source creates no clock"
}
for {set number 4} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    lappend out "# Written by make views from $source, with the clock" \
                "# arrivals at $corner of the database and parasitics below." \
                "#   database  $start_db" \
                "#   commit    $commit" \
                "#   SPEF      $spef" \
                "# A -max delay counts from the late arrival at the register that" \
                "# at_mean_arrival chose, and a -min delay from the early one, derates" \
                "# included."
  } elseif {[regexp {^set (\w+)_arrival +\[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    lassign [dict get $arrivals $name] clock pin early late
    set name_width [string length ${name}_early]
    lappend out "# $clock at $pin, which at_mean_arrival chose" \
                "set ${name}_arrival {-clock $clock}" \
                [format "set %-*s %.3f" $name_width ${name}_late $late] \
                [format "set %-*s %.3f" $name_width ${name}_early $early]
  } elseif {[regexp $delay_pattern $line -> head kind name gap1 side gap2 value gap3 tail]} {
    if {![dict exists $arrivals $name]} {
      error "$source line [expr {$number + 1}]: \$${name}_arrival is not set by at_mean_arrival"
    }
    # An output delay counts back from the capturing clock's arrival.
    set which [expr {$side eq "max" ? "late" : "early"}]
    set sign  [expr {$kind eq "input" ? "+" : "-"}]
    set delay "\[expr {$value $sign \$${name}_$which}\]"
    lappend out "$head{*}\$${name}_arrival$gap1-$side$gap2[format %-*s $width $delay] $tail"
  } else {
    lappend out $line
  }

  # The clocks are propagated after the last create_clock, where the
  # arrivals were measured with propagated clocks.
  if {$number == $last_clock} {
    lappend out "" "# Propagated, as in the layout that the arrivals come from" \
                "set_propagated_clock \[all_clocks\]"
  }
}

# Nothing of the helper may remain outside comments.
set leftovers {}
foreach line $out {
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|reference_pin|clock_tree_built} $line]} {
    lappend leftovers $line
  }
}
if {[llength $leftovers]} {
  error "left unresolved in the hand-off copy: [lrange $leftovers 0 4]"
}

set channel [open $file w]
puts $channel [join $out \n]
close $channel
puts "[file tail $target]: [dict size $arrivals] clock arrivals resolved, written as [file tail $file]"
