set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BANK_ODB)

# write_timing_model folds the driving cell of the clock port into every arc, so the views are written without one
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]

file mkdir $::env(BANK_VIEWS)
set view $::env(BANK_VIEWS)/uop_bank_$corner.lib
write_timing_model -library_name uop_bank_$corner -cell_name uop_bank $view

# before the bank has a clock tree its arcs come from an ideal clock, yet the model still gives the
# unbuffered clock net as insertion delay (up to 2 ns) that the top takes off every arc, so it is dropped
if {![info exists ::env(BANK_CLOCK_TREE)]} {
  set file [open $view]
  set text [read $file]
  close $file
  set tree {timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}}
  if {[regsub -all $tree $text {} text] != 2} {
    error "expected two clock tree paths in $view"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BANK_VIEWS)/uop_bank.lef
}
