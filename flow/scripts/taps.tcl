source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/2_2_macros.odb

# rows are cut back by the halo around each macro, and every row segment gets taps at both ends
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(BUILD_DIR)/2_3_taps.odb
