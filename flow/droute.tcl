# ==============================================================
# droute.tcl
# Detailed routing
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_1_routes.odb
source flow/load.tcl

# ==============================================================
# Routing
# ==============================================================

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
                   -clock  $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# Each iteration's markers are kept, so that the first pass can be read
# by rule, layer and place (scripts/route_markers.py).
detailed_route \
  -output_drc $report_dir/droute_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

# The routed database before fill, so that a failure in the fill steps
# below costs minutes, not the routing (make tcl TCL=... can resume).
write_db $build_dir/7_2_droute_nofill.odb

# ==============================================================
# Fill
# ==============================================================

# Filler and decap cells go in after routing, as the kit's stock flow
# places them. Placed before it, they were 120,702 more instances with
# M1 shapes in every routing worker (runs/r15_route_diagnosis.rst).
# Each threshold voltage has its own implant, so every row gap takes
# filler of its neighbors' flavor.
filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose
global_connect

# The kit's technology LEF states no antenna rules, so this finds
# nothing by construction and is kept for the log.
check_antennas -report_file $report_dir/antennas.rpt

write_db $build_dir/7_2_route.odb
