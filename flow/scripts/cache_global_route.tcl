# Global route of the top. It differs from the bank's stage in these ways, each from a run of the top:
# - no critical-net or resistance-aware routing, which slowed each congestion iteration to over a minute (T7);
# - no repair on the router's own parasitics: repair_design alone ran 13 minutes over the 53,000 nets without a
#   first progress line (T7) when it read them;
# - slew, capacitance and hold are repaired on the global-route parasitics written out and read back as SPEF, so that each inserted
#   buffer's nets are estimated from placement. With the router's own parasitics the resizer routes every
#   changed net again, and T7 and T8 mended about ten of some 1,800 endpoints a minute that way.
source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/4_1_cts.odb
source [file join [file dirname [info script]] cell_padding.tcl]
pad_unit_cells u_issue 1
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# rail stacks out of the densest pin squares, before the router reads its tracks
source [file join [file dirname [info script]] clear_dense_stacks.tcl]
clear_dense_stacks $::env(STACK_CLEAR_PINS) $::env(STACK_CLEAR_STRETCH)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# 0.25 on every layer, as T8. T8 left M2 at 45 % of its capacity and M7 at 9 %, with long nets into the banks on
# M2 and M3; two runs that took capacity from M2 and M3 failed: 0.55, 0.35, 0.25 and 0.15 from T8's tree was
# still removing overflow after 20 extra iterations and an hour, and 0.4, 0.3 and 0.2 from T9's tree stopped in its
# fourth extra iteration with GRT-0229 (an edge usage of 65535 in the spine). The slew repair below buffers the
# long nets on the router's parasitics instead
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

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
# setup on the routed wires: the clock tree stage repairs setup on placement estimates, and T10 read -552.9 ps
# here with no setup repair after it. A trial on T10's database (the same read-back, setup, hold and incremental
# route, in a scratch folder; reloaded, the database read -581.7 ps) took its slack to -497.9 ps and its TNS from
# -431.8 to -275.8 ns in 10.5 minutes; a changed net is judged on its placement estimate, by which the repair
# read -341.9 ps.
# It removes no buffers: on T14b's tree a removal inside the incremental route stopped the stage (GRT-0013, a net
# not in the router's structures when the removal merged it with another)
repair_timing -setup -skip_buffer_removal -setup_margin 0 -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] move_strip_hold_buffers.tcl]
move_strip_hold_buffers hold*
# slew again after hold: a net that the hold repair made is judged on its placement estimate (T15b)
repair_design -slew_margin 10 -cap_margin 10 -verbose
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
