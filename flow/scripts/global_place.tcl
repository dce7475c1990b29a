source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/2_5_scan.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

global_connect
write_db $::env(BUILD_DIR)/3_1_global.odb
