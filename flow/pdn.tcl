# ==============================================================
# pdn.tcl
# Power grid from M1 rails to M9 supply pins
# ==============================================================

set build_dir $::env(BUILD_DIR)
set start_db  $build_dir/2_floorplan.odb
source flow/load.tcl

# ==============================================================
# Supplies
# ==============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================

# Straps are sized for 3% static drop per rail with about 100 mW
# (65 mW of macros and the logic), derived in the settings.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 1.6 \
  -pitch $::env(PDN_M8_PITCH) -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing 1.6 \
  -pitch $::env(PDN_M9_PITCH) -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so M8 comes down to the M5 straps. The
# stacked V6 cuts need 78 nm pitch and the V8 cuts 114 nm, or the
# deck's spacing rules fail.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================
# Macro grids
# ==============================================================

# M5 straps over each macro reach its M4 supply rails, and join the
# core grid's M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_MACRO_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ==============================================================
# Checks
# ==============================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORT_DIR)/pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
