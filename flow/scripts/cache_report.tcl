source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(BUILD_DIR)/3_4_place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set fields {slew cap fanout input_pin}

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 20 -fields $fields -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields $fields -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# pointer loop as the top sees it, from a bank's nl_ pins to the lk_ pins of the banks
report_checks -path_delay max -scenes slow -through [get_pins u_bank*/nl_*] -to [get_pins u_bank*/lk_*] \
  -group_path_count 5 -fields $fields -digits 1 > $reports/place_loop.rpt

check_setup -verbose > $reports/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# own cells and threshold mix, banks and physical cells left out
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "placed: %d own cells, %.1f um2, %.1f %% SLVT" $cells $area [expr {100.0 * $slvt / $cells}]]
report_design_area

# netlist and placement parasitics for the flat timing of both levels
estimate_parasitics -placement -spef_file $::env(BUILD_DIR)/3_4_place.spef
write_verilog $::env(BUILD_DIR)/3_4_place.v

# the picture is drawn without a display, fine enough that single cells are drawn
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  save_image -resolution 0.08 $::env(BUILD_DIR)/cache_placed.png" false

# congestion, judged on a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/place_congestion.rpt -verbose
