# ==============================================================
# finish.tcl
# Final database and netlist
# ==============================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_db   $build_dir/7_3_eco_route.odb
source flow/load.tcl

global_connect

# A Verilog module has one namespace for nets and instances, so a net
# that shares its name with an instance is renamed. Such pairs stop the
# netlist from being read.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

write_db  $build_dir/final.odb
write_verilog -remove_cells $::env(FINISH_PHYSICAL_CELLS) $build_dir/final.v
