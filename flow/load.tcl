# ==============================================================
# load.tcl
# Libraries, corners, design and wire models
# ==============================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Every corner loads the same single-corner macro views, which STA
# reports as libraries read twice.
suppress_message STA 1140

# Timing corners
# The kit's cells come first, so that ps and fF are the session's units.
set corners [string tolower $::env(PLACE_CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# Design
# A stage names its starting database, or else starts from the netlist.
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(BUILD_DIR)/1_synth.v
  link_design $::env(DESIGN)
}

set_dont_use $::env(DONT_USE)

# Wire models
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire model is 51 ohm/um, while the tree is
# routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops grid analysis
# (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Padding of pin-dense cells
# Router markers follow signal pins per area, and the densest fifth of
# 5 um bins holds small logic cells at about 26 pins per um2 against 16
# to 18 elsewhere (runs/r19_route_attempts.rst). Masters at or above
# PLACE_PAD_PIN_DENSITY signal pins per um2 get PLACE_PAD_SITES of
# padding on their right, in every session that places or legalizes
# cells. Empty leaves every cell unpadded.
if {[info exists ::env(PLACE_PAD_PIN_DENSITY)] && $::env(PLACE_PAD_PIN_DENSITY) ne ""} {
  set padded {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr pins }
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      if {$area > 0 && $pins / $area >= $::env(PLACE_PAD_PIN_DENSITY)} {
        lappend padded [$master getName]
      }
    }
  }
  if {[llength $padded]} {
    set_placement_padding -masters $padded -right $::env(PLACE_PAD_SITES)
  }
  # The spare clusters are packed and fixed (flow/spares.tcl): their own
  # padding stays zero, so that only the movable cells make room.
  set spares [get_cells -quiet spare_*]
  if {[llength $spares]} {
    set_placement_padding -instances $spares -left 0 -right 0
  }
  puts "padding: [llength $padded] masters at $::env(PLACE_PAD_PIN_DENSITY) pins per um2 or more, $::env(PLACE_PAD_SITES) site on the right"
}
