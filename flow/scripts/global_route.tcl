source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/4_1_cts.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

pin_access
# in the bank the worst nets go first and onto the layers of least resistance. at the top this slowed each
# congestion iteration to over a minute, so it routes without
set critical {}
if {$::env(GRT_CRITICAL_NETS_PCT) > 0} {
  set critical [list -critical_nets_percentage $::env(GRT_CRITICAL_NETS_PCT) -resistance_aware]
}
global_route -congestion_iterations 50 {*}$critical -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# the port budgets take their reference register from the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed wires. at the top repair_design alone had run 13 minutes over the 53,000 nets without
# a first progress line, so the top keeps the repair of its clock tree stage and repairs hold alone here
if {$::env(GRT_SETUP_REPAIR)} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES) -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
global_connect

# antennas
check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
set fields {slew cap fanout input_pins}
report_checks -path_delay max -corner slow -group_path_count 5 -fields $fields -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields $fields -digits 1 > $reports/grt_hold.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/5_1_grt.odb
