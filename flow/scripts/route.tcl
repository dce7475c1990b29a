source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/5_1_grt.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# the platform's technology LEF states no antenna rules, so there is nothing for repair_antennas to mend
check_antennas -report_file $reports/route_antennas_before.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set end_iter 64
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter $::env(ROUTE_END_ITER)
}
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -droute_end_iter $end_iter \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $::env(BUILD_DIR)/5_2_route.odb
