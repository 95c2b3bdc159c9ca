# ==============================================================
# global_place.tcl
# Global placement, pin order and entry checks
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/4_scan.odb
source flow/load.tcl

# ==============================================================
# Constraints
# ==============================================================

# A name in the SDC that matches nothing is only a warning to the
# timer, so the log of reading it is searched and any such name fails.
tee -variable sdc_log {read_sdc constraints/func.sdc}
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* objects? matched).*$} $sdc_log]
if {[llength $unmatched]} {
  error "constraints/func.sdc names what the design lacks:\n[join $unmatched \n]"
}

# ==============================================================
# Placement
# ==============================================================

# Cells first with the pins where the floorplan left them, then the
# pins in order along their sides, then cells again around them.
# Timing-driven placement took over ten minutes at 65,000 cells, so the
# timing is left to repair in the next stage.
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density

source flow/pins.tcl

global_placement -density $density -routability_driven

# ==============================================================
# Checks
# ==============================================================

# Scan inputs left open until the chains are stitched are the only
# endpoints allowed to stay unconstrained.
set open_scan_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}

tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set scan_endpoints {}
set other_endpoints {}
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match */SI $pin]} {
      lappend scan_endpoints $pin
    } else {
      lappend other_endpoints $pin
    }
  }
}
puts "unconstrained: [llength $scan_endpoints] open scan inputs, [llength $other_endpoints] others"
if {[llength $other_endpoints] || [llength $scan_endpoints] > $open_scan_inputs} {
  error "unconstrained endpoints:\n[join [lrange $other_endpoints 0 19] \n]"
}

# Every supply pin is on its net, and the grid with the macros on it is
# joined. Cells meet the rails only once legalized, so the grid check
# here leaves them out.
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  error "[llength $unpowered] supply pins on no net:\n[join [lrange $unpowered 0 19] \n]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/5_1_global.odb
