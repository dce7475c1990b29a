source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(BUILD_DIR)/3_2_stitch.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# constant inputs of the crossbar chains share one tie cell until each load gets its own
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
report_design_area

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# buffer removal in repair_timing left long spine nets unbuffered, so slew and load are repaired again
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -max
report_tns
report_design_area
write_db $::env(BUILD_DIR)/3_3_resized.odb

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/3_4_place.odb
