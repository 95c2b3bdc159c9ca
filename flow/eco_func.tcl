# ==============================================================
# eco_func.tcl
# Functional-mode repair on the routed database
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_3_eco.odb
source flow/load.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

remove_fillers
eco_snapshot

# The routed wires as flow/eco_extract.tcl extracted them in a session of
# its own: extract_parasitics here would drop the router's patches from
# the database that this session writes.
eco_read_spef $build_dir/7_3_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================
# Slew
# ==============================================================

# A net whose pin breaks the slew limit at the slow corner, and whose
# driver has no SLVT twin for the threshold ECO (a scan flop), takes a
# buffer beside its driver, which then drives the long wire. In r17 one
# SDFHx1 output ran 86 um to an inverter at 321.6 ps against 320.
set slow [lindex $corners 0]
set slew_file $report_dir/eco_func_slew.txt
report_check_types -max_slew -violators -corner $slow > $slew_file
set stream [open $slew_file]
set slew_pins {}
foreach line [split [read $stream] \n] {
  if {[string match "*VIOLATED*" $line]} {
    lappend slew_pins [lindex $line 0]
  }
}
close $stream
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_nets [dict create]
foreach name $slew_pins {
  # The report prints names unescaped, and get_pins reads brackets as a
  # pattern. A name that is neither a pin nor a port stops the session.
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} { set object [get_ports -quiet $pattern] }
  if {$object eq ""} { error "slew report names $name, found neither as pin nor as port" }
  set net [get_nets -of_objects $object]
  dict set slew_nets [get_full_name $net] $net
}
set count 0
dict for {name net} $slew_nets {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} { error "slew net $name has [llength $drivers] driver pins" }
  set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $net -buffer_cell $::env(ECO_SLEW_BUFFER) -location [list $x $y] \
    -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count
  puts "eco: slew net $name buffered by eco_slew_buffer_$count beside [$inst getName]"
  incr count
}
puts "eco: [llength $slew_pins] pins over the slew limit at $slow, $count nets buffered"

# ==============================================================
# Repair
# ==============================================================

# Setup is repaired by sizing and threshold swaps only, so that no new
# net has to find room among the routed wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

# The buffer limit stops repair with RSZ-0060. The delay cells placed up
# to then are kept, and the rest is left to the next run.
unset_dont_use $::env(REPAIR_HOLD_CELLS)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
              -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)} message]} {
  puts "eco: hold repair stopped ($message)"
}
set_dont_use $::env(REPAIR_HOLD_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

eco_legalize
eco_mark

write_db $build_dir/7_3_eco_func.odb
