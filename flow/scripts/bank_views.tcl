source [file join [file dirname [info script]] load.tcl]

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
set ::env(SDC_FILE) $::env(VIEW_SDC)
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/6_final.odb
read_spef $::env(BUILD_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
