source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/3_3_resized.odb

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/3_4_place.odb
