source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/strip_cells.tcl
load_stage $::env(BUILD_DIR)/3_2_stitch.odb
source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
pad_unit_cells u_issue 1

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# constant inputs of the crossbar chains share one tie cell until each load gets its own
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement

buffer_ports -inputs -outputs

# port buffers stay at their pins and the edge strips hold nothing else
hold_port_buffers FIRM
set strip_blockages [block_strips]
clear_strips
estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
clear_strips
report_design_area

# a buffer that the repair puts over a bank may have to travel a bank's height to a row outside the strips
detailed_placement -max_displacement {100 130}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# buffer removal in repair_timing left long spine nets unbuffered, so slew and load are repaired again
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
clear_strips
report_worst_slack -max
report_tns
report_design_area
write_db $::env(BUILD_DIR)/3_3_resized.odb

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {100 130}
optimize_mirroring
unblock_strips $strip_blockages
hold_port_buffers PLACED
# buffer_ports leaves each port buffer where its pin is, off the site grid, and being held it was not legalised
# above (the first build of the flow of 44f0285 failed check_placement on the 685 port buffers' site alignment)
detailed_placement -max_displacement {100 130}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(BUILD_DIR)/3_4_place.odb
