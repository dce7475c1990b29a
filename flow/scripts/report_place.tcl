source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/3_4_place.odb
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set fields {slew cap fanout input_pins}

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 10 -fields $fields -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields $fields -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# pointer loop: lookup pins to the macros, metadata macros to the pointer pins
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
report_checks -path_delay max -corner slow -from [get_ports {lk_en lk_set*}] -to $macro_inputs \
  -group_path_count 3 -fields $fields -digits 1 > $reports/place_loop_in.rpt
report_checks -path_delay max -corner slow -from [get_cells -filter "ref_name == fakeregfile_64x64"] -to [get_ports {nl_*}] \
  -group_path_count 3 -fields $fields -digits 1 > $reports/place_loop_out.rpt
report_checks -path_delay max -corner slow -to [get_ports {nl_*}] \
  -group_path_count 3 -fields $fields -digits 1 > $reports/place_pointer_outputs.rpt
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -format end > $reports/place_violators.rpt

check_setup -verbose > $reports/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# cells and threshold mix, taps left out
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
puts [format "placed: %d cells, %.1f um2, %.1f %% SLVT" $cells $area [expr {100.0 * $slvt / $cells}]]
report_design_area

# picture without the supply straps, which would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/[string map {uop_ ""} $::env(DESIGN_NAME)]_placed.png
