source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(EXPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

file mkdir [file dirname $::env(EXPORT_STEM)]
estimate_parasitics -placement -spef_file $::env(EXPORT_STEM).spef
write_verilog $::env(EXPORT_STEM).v
