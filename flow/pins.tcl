# ==============================================================
# pins.tcl
# Pin sides by interface
# ==============================================================

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set pin_block [ord::get_db_block]
set pin_core  [$pin_block getCoreArea]
set core_low  [ord::dbu_to_microns [$pin_core yMin]]
set core_top  [ord::dbu_to_microns [$pin_core yMax]]
set core_east [ord::dbu_to_microns [$pin_core xMax]]
set midline   [expr {($core_low + $core_top) / 2.0}]

# Line receive on the west edge's north half, line transmit on its south
# half, fabric transmit on the east edge's north half and receive on its
# south half.
set_io_pin_constraint -region left:$midline-$core_top \
  -pin_names [ports clk_lrx rst_lrx_n lrx_*]
set_io_pin_constraint -region left:$core_low-$midline \
  -pin_names [ports clk_ltx rst_ltx_n ltx_*]
set_io_pin_constraint -region right:$midline-$core_top \
  -pin_names [ports fab_tx_*]
set_io_pin_constraint -region right:$core_low-$midline \
  -pin_names [ports fab_rx_*]

# The core clock and reset enter on the south edge in the reassembly
# channel, and the test pins lie on the south edge east of the pair.
set buffer_edges {}
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *u_reassembly.* [$inst getName]]} {
    lappend buffer_edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
if {[llength $buffer_edges] != 4} {
  error "expected two reassembly buffers, found [expr {[llength $buffer_edges] / 2}]"
}
set buffer_edges [lsort -real $buffer_edges]
set channel_low  [expr {[lindex $buffer_edges 1] + 1.0}]
set channel_high [expr {[lindex $buffer_edges 2] - 1.0}]
set test_low     [expr {[lindex $buffer_edges 3] + $::env(FLOOR_CHANNEL)}]
set test_high    [expr {$core_east - $::env(FLOOR_CHANNEL)}]

set_io_pin_constraint -region bottom:$channel_low-$channel_high \
  -pin_names [ports clk_core rst_core_n]
set_io_pin_constraint -region bottom:$test_low-$test_high \
  -pin_names [ports test_mode scan_en scan_in* scan_out*]

place_pins -hor_layers $::env(FLOOR_PIN_H_LAYER) -ver_layers $::env(FLOOR_PIN_V_LAYER)
