source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/5_2_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# parasitics from the extraction rules, as at sign-off. extraction drops the router's patches from the
# database in memory, so this session only chooses the changes and never writes the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/5_3_eco.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# a level can leave the resizing out (ECO_RESIZE = 0): on T8's routed top the first swap crashed OpenROAD
# (signal 11 in GlobalRouter::addDirtyNet from dbInst::swapMaster), so its change list stays empty
if {[info exists ::env(ECO_RESIZE)] && !$::env(ECO_RESIZE)} {
  close [open $::env(BUILD_DIR)/5_3_eco_changes.tcl w]
  puts "eco: resizing left out by ECO_RESIZE = 0, 0 cells to resize"
  exit 0
}

# only sizing and threshold swaps, which keep every cell's place and leave the wires to a short repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# a level whose misses are too many for sizing to clear bounds the share of endpoints (ECO_REPAIR_TNS_PCT)
set tns_pct 100
if {[info exists ::env(ECO_REPAIR_TNS_PCT)]} {
  set tns_pct $::env(ECO_REPAIR_TNS_PCT)
}
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -repair_tns $tns_pct -max_passes 4 -verbose

set changes [open $::env(BUILD_DIR)/5_3_eco_changes.tcl w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: repair added [$inst getName], but this stage only resizes"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $changes [list resize $name $master]
    incr count
  }
}
close $changes
puts "eco: $count cells to resize"
