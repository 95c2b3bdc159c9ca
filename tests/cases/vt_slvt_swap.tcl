# ==============================================================
# vt_slvt_swap.tcl
# Deliberate fault: logic cells swapped to their SLVT twins
# ==============================================================

# openroad -exit tests/cases/vt_slvt_swap.tcl, with FAULT_DB naming the
# database to damage in place.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Every LVT inverter and gate with an SLVT twin, about 60% of the cells.
# The spare cells are do-not-touch (flow/spares.tcl), so the database
# refuses to swap them; they stay LVT.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(INV|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)\w*_ASAP7_75t_L$} $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(FAULT_DB)
