source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(BUILD_DIR)/2_5_scan.odb

# M8 and M9 carry the supply mesh only
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# one timing-driven pass, since each runs repair_design over the long spine nets
global_placement -timing_driven -timing_driven_net_reweight_overflow {40} \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/3_1_global.odb
