# ==============================================================
# scan.tcl
# Swap of functional flops for scan flops
# ==============================================================

set build_dir $::env(BUILD_DIR)
set start_db  $build_dir/3_pdn.odb
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQN becomes the SDFH of the same drive, with SE on the scan
# enable port and SI left open until the chains are stitched.
# Synchronizer stages stay plain, since they join no chain.
# The masters differ in pin count, which swapMaster refuses, so a new
# instance takes the old one's name, place and nets.
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set plain   0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $name -> size flavour]} continue

  set keep 0
  foreach pattern $::env(SCAN_PLAIN_FLOPS) {
    if {[string match $pattern [$inst getName]]} { set keep 1 }
  }
  if {$keep} {
    incr plain
    continue
  }

  set twin [$db findMaster SDFH${size}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan flop SDFH${size}_$flavour for [$inst getName]"
  }
  set inst_name [$inst getName]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops swapped, $plain synchronizer flops left plain"

global_connect

write_db $build_dir/4_scan.odb
