# ==============================================================
# eco2_finish.tcl
# Final database and netlist of release 1.3
# ==============================================================

set eco_dir  $::env(ECO2_DIR)
set start_db $::env(ECO2_FINISH_DB)
source flow/load.tcl

global_connect

# As in the flow's finish stage: a net that shares its name with an
# instance is renamed, since a Verilog module has one namespace for both.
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

write_db  $eco_dir/final.odb
write_verilog -remove_cells $::env(FINISH_PHYSICAL_CELLS) $eco_dir/final.v
