# Global route of the top. It differs from the bank's stage in these ways, each from a run of the top:
# - no critical-net or resistance-aware routing, which slowed each congestion iteration to over a minute (T7);
# - no setup repair on routed wires: repair_design alone ran 13 minutes over the 53,000 nets without a first
#   progress line (T7) when it read the router's own parasitics, so setup repair stays with the clock tree stage;
# - slew, capacitance and hold are repaired on the global-route parasitics written out and read back as SPEF, so that each inserted
#   buffer's nets are estimated from placement. With the router's own parasitics the resizer routes every
#   changed net again, and T7 and T8 mended about ten of some 1,800 endpoints a minute that way.
source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/4_1_cts.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# T8 routed with 0.25 on every layer: M2 carried 45 % of its capacity and M7 9 %, long nets into the banks ran
# on M2 and M3 (one of 62 fF took 242 ps of wire), and the detailed router met 57,304 violations in its first
# pass, 15,114 of them end-of-line keep-outs on M2, where the cells' pins are. M2 and M3 are left to short
# connections and the rest goes up. A trial route from T8's tree with 0.55, 0.35, 0.25 and 0.15 left less capacity
# in all than T8's 0.25 and was still removing overflow after 14 extra iterations and 40 minutes; these settings
# leave more in all than T8's (10.3 against 10.1 million in the router's resource count) and less on M2 and M3
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
write_guides $::env(BUILD_DIR)/5_1_grt_unrepaired.guide
write_db $::env(BUILD_DIR)/5_1_grt_unrepaired.odb

# the port budgets take their reference register from the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
# the banks' views carry no slew limit on their inputs, so the repair left a wire into u_bank3/lk_set[4] with
# 441 ps of slew and 146 ps of wire delay (the first tree built from T9's placement). The standard cells' own
# limit of 320 ps at SS is set on the whole design, which binds the banks' pins too
set_max_transition 320 [current_design]
estimate_parasitics -global_routing -spef_file $::env(BUILD_DIR)/5_1_grt_unrepaired.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set fields {slew cap fanout input_pins}
report_checks -path_delay min -corner fast -group_path_count 5 -fields $fields -digits 1 > $reports/grt_hold_unrepaired.rpt

# the router's parasitics stand for every net that the repair leaves alone
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/5_1_grt_unrepaired_$corner.spef
}
report_worst_slack -min -digits 1
global_route -start_incremental
# slew and capacitance on the routed wires: T8 repaired them only on placement estimates and signed off with
# 1,876 pins over the slew limit, all on long routed nets
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
global_connect

check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields $fields -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields $fields -digits 1 > $reports/grt_hold.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/5_1_grt.odb
