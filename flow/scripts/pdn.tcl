source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/2_3_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, with M5 and M6 straps over the whole block whose M6 straps are the supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 rails join the M5 straps that pass over them
set halo $::env(MACRO_HALO)
define_pdn_grid -name data_macros -macro -cells fakeram7_64x256 -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid data_macros -layers {M4 M5}

# the metadata macros are 8.4 um wide, so the core's 5.4 um pitch crossed each of their rails once or twice
# and left them 1 % below the supply. their own M5 straps at 1.08 um cross every rail eight times
define_pdn_grid -name meta_macros -macro -cells fakeregfile_64x64 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid meta_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid meta_macros -layers {M4 M5}
add_pdn_connect -grid meta_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_4_pdn.odb
