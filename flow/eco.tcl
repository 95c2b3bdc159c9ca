# ==============================================================
# eco.tcl
# Shift-mode hold repair and routing of the ECO
# ==============================================================

set build_dir $::env(BUILD_DIR)
set start_db  $build_dir/7_3_eco_hold.odb
source flow/load.tcl
source flow/eco_common.tcl

# In shift the test clock reaches all three trees at once. The clock
# gates' test enable is left free, because OpenSTA passes no edge
# through a gate whose enable is held at 1, and the data pins of the
# scan flops are timed as sign-off times them.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
                   -clock  $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The functional session's wires serve here too. Its own changes have
# no wires yet and are timed on the wire load model.
foreach corner [string tolower $::env(PLACE_CORNERS)] {
  read_spef -corner $corner $build_dir/7_3_eco.spef
}
report_worst_slack -min -digits 1

# ==============================================================
# Repair
# ==============================================================

global_route -start_incremental
eco_snapshot
eco_touch [eco_nets]

unset_dont_use $::env(REPAIR_HOLD_CELLS)
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
              -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)} message]} {
  puts "eco: hold repair stopped ($message)"
}
set_dont_use $::env(REPAIR_HOLD_CELLS)
report_worst_slack -min -digits 1

eco_legalize
eco_mark

# ==============================================================
# Routing
# ==============================================================

# Nets of new, resized and moved cells lose their wires and are routed
# again in windows around their pins (eco/window_route.tcl). On the whole
# die the detailed router sweeps every tile in every pass, whatever its
# guides (runs/r07_eco_trial.rst, r10: 47 minutes a pass for 24 nets).
set nets [eco_nets]

# A repair that resizes a cell and then sets it back to its own master
# leaves it unmarked, but its nets have lost their wires (r24: one net of
# the packer after the func repair). Every such net is routed with the
# change.
set marked [llength $nets]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && $net ni $nets} {
    lappend nets $net
  }
}
puts "eco: [llength $nets] nets to route, [expr {[llength $nets] - $marked}] of them unmarked nets without wires"
puts "eco: wires of [eco_unroute $nets] of [llength $nets] nets removed"
write_db $build_dir/7_3_eco_unrouted.odb
set stream [open $build_dir/7_3_eco_nets.txt w]
puts $stream [join [lmap net $nets {$net getName}] \n]
close $stream

source eco/window_route.tcl
window_route $nets $build_dir/eco_window

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $build_dir/7_3_eco_route.odb

# ==============================================================
# Timing on the new wires
# ==============================================================

# The database is written above, ahead of extraction, which drops the
# router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/eco_final.spef
foreach corner [string tolower $::env(PLACE_CORNERS)] {
  read_spef -corner $corner $build_dir/eco_final.spef
}
report_worst_slack -min -digits 1
