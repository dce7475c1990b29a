proc load_stage {input} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

  if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }

  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $input
  }

  read_sdc $::env(SDC_FILE)
  # scan_en and test_mode stay free in the flow, so that shift paths are timed and get hold repair
  unset_case_analysis [get_ports {scan_en test_mode}]
  # scan_en changes only around shifting at 10 ns, so its setup at the functional period is no real path.
  # left in, it has the resizer string thousands of scan enable loads into chains of buffers
  set_false_path -setup -from [get_ports scan_en]

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
