# ==============================================================
# eco_extract.tcl
# Extraction of the routed database for the threshold ECO
# ==============================================================

# extract_parasitics drops the router's patches from the database it
# works on (r10: the final database lost them, and sign-off's routing and
# drc checks found thousands of corner-spacing and via end-cap misses).
# The wires are therefore extracted in a session of their own, which
# writes only the SPEF; the ECO sessions read it and write databases that
# keep every patch.

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_2_route.odb
source flow/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/7_3_eco.spef
