# ==============================================================
# window_scratch.tcl
# Scratch session routing one window
# ==============================================================

set window_dir $::env(WINDOW_DIR)
set start [clock seconds]
source [file join [file dirname [file normalize [info script]]] window_route.tcl]

# The session starts from the window's DEF, because the router crashes on
# held nets made special in a session read from a database (signoff help
# closing, ECOs).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]] {
  read_lef $lef
}
read_def $window_dir/window.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ==============================================================
# Held wiring
# ==============================================================

# Held boxes are stripes, which the router takes without the half-width
# extension that it gives a box of no shape type. A held net gets its
# special wire with its first shape.
proc window_held_net {name} {
  global block held_net held_wire
  set held_net [$block findNet $name]
  if {$held_net eq "NULL" || ![$held_net isSpecial]} {
    error "window: held net $name is not a special net of the window"
  }
  set held_wire NULL
}

proc window_held_swire {} {
  global held_net held_wire
  if {$held_wire eq "NULL"} {
    set held_wire [odb::dbSWire_create $held_net ROUTED]
  }
  return $held_wire
}

proc window_held_rect {layer x1 y1 x2 y2 direction} {
  global tech
  odb::dbSBox_create [window_held_swire] [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE \
    [dict get {HORIZONTAL 1 VERTICAL 2} $direction]
}

proc window_held_via {name x y} {
  global block tech
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [$tech findVia $name]
  }
  odb::dbSBox_create [window_held_swire] $via $x $y STRIPE
}

source $window_dir/held.tcl

set stream [open $window_dir/nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "window: $name is not a net to route in the window"
  }
}

# ==============================================================
# Routing
# ==============================================================

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
                   -clock  $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $window_dir/congestion.rpt -verbose

detailed_route \
  -output_drc $window_dir/drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

write_db $window_dir/routed.odb

# ==============================================================
# Result
# ==============================================================

# The router writes its report only when markers remain.
set markers 0
if {[file exists $window_dir/drc.rpt]} {
  set stream [open $window_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}

set routed 0
foreach name $names {
  set net [$block findNet $name]
  set open [window_open_pins $net]
  if {$open eq {}} {
    incr routed
  } else {
    puts "window: $name does not reach [join $open {, }]"
  }
}

set stream [open $window_dir/result.txt w]
puts $stream [list markers $markers routed $routed seconds [expr {[clock seconds] - $start}] \
                peak_kb [window_peak_memory]]
close $stream
puts "window: markers $markers, nets routed $routed of [llength $names]"
