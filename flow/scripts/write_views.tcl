source [file join [file dirname [info script]] load.tcl]

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
load_stage $::env(BUILD_DIR)/3_4_place.odb
estimate_parasitics -placement

# the top's own driver replaces the port drive, which would otherwise be counted into every arc
set_drive 0 [all_inputs]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(BUILD_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$name.lef
}
