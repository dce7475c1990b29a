source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/3_2_stitch.odb

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
report_design_area

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
report_worst_slack -max
report_tns
report_design_area

global_connect
write_db $::env(BUILD_DIR)/3_3_resized.odb
