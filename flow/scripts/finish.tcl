source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/5_3_eco.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# plain fillers only, since decap cells placed over finished wires can break spacing to them
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# final database, DEF and netlist, all written before extraction
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(BUILD_DIR)/6_final.v

# parasitics from the extraction rules, one set that serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# the port budgets take their reference register from the extracted tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
# the port loads are timed wrongly after a second read of the constraints until the parasitics are read again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# reports
set fields {slew cap fanout input_pins}
report_checks -path_delay max -corner slow -group_path_count 10 -fields $fields -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields $fields -digits 1 > $reports/final_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -fields $fields -digits 1 > $reports/final_hold_slow.rpt
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -format end > $reports/final_violators.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -digits 1

# cells, taps and fill left out
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_only} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d cells, %.1f um2" $cells $area]

# picture without the supply straps, which would hide the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/$::env(DESIGN_NAME)_routed.png
