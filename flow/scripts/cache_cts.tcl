source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(BUILD_DIR)/3_4_place.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires at the M5 resistance of the extraction rules, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the banks' clock pins join the tree as sinks with the insertion delay that their views give
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets

set_placement_padding -global -left 0 -right 0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the port budgets count from the mean register arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# setup repair is bounded here, since the loop and the check stage miss by more than resizing can mend
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set fields {slew cap fanout input_pins}
report_checks -path_delay max -corner slow -group_path_count 5 -fields $fields -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields $fields -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/4_1_cts.odb
