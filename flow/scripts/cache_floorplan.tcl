source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(CACHE_NETLIST)

set block [ord::get_db_block]
set bank_master [[ord::get_db] findMaster uop_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# the bank must bring every signal pin to its south edge, which faces the spine in the north row
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box yMin] > [ord::microns_to_dbu 1.0]} {
    error "uop_bank pin [$mterm getName] is not on the south edge of the bank"
  }
}

# die and rows
set spine $::env(SPINE_HEIGHT)
set channel $::env(BANK_CHANNEL)
set strip_x $::env(EDGE_STRIP_X)
set strip_y $::env(EDGE_STRIP_Y)
set die_width [expr {2 * $strip_x + 4 * $bank_width + 3 * $channel}]
set die_height [expr {2 * $strip_y + 2 * $bank_height + $spine}]
set inset 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $::env(MAKE_TRACKS)

# banks, north row upright and south row mirrored, so both pin edges face the spine
set spine_bottom [expr {$strip_y + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uop_bank"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 8} {
  error "found [llength $banks] uop_bank instances, expected 8"
}
foreach name [lsort -dictionary $banks] {
  if {![regexp {u_bank(\d)$} $name -> index]} {
    error "unexpected bank instance name $name"
  }
  set column [expr {$index % 4}]
  set x [expr {$strip_x + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $strip_y] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# place_macro may move a bank onto the pin tracks, so measure the channels as placed
foreach row {{u_bank0 u_bank1 u_bank2 u_bank3} {u_bank4 u_bank5 u_bank6 u_bank7}} {
  foreach west [lrange $row 0 2] east [lrange $row 1 3] {
    set gap [ord::dbu_to_microns [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
    if {$gap > 10.0} {
      error "channel between $west and $east is $gap um wide"
    }
    puts [format "channel %s %s %.3f um" $west $east $gap]
  }
}

# rows stop short of the banks, taps every 25 um
set halo $::env(BANK_HALO)
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins by edge
set middle_west [expr {$strip_x + $bank_width + $channel}]
set middle_east [expr {$middle_west + 2 * $bank_width + $channel}]
set centre [expr {$die_width / 2}]

# fill pins over the middle banks, on M7 tracks that the power grid stage chooses between its straps
set_io_pin_constraint -pin_names [get_ports fill_*] \
  -region top:[expr {$middle_west + 2}]-[expr {$middle_east - 2}]
set_io_pin_constraint -pin_names [get_ports {ft_* redir_*}] \
  -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {uq_*}] \
  -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names [get_ports {hclk hresetn ahb_*}] \
  -region bottom:$middle_west-[expr {$centre - 4}]
set_io_pin_constraint -pin_names [get_ports {tck trst_n tms tdi tdo scan_* test_mode}] \
  -region bottom:[expr {$centre + 4}]-$middle_east
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

puts [format "die %.3f x %.3f um, spine %.3f um from y %.3f, channels %.3f um" \
  $die_width $die_height $spine $spine_bottom $channel]
write_db $::env(BUILD_DIR)/2_1_floorplan.odb
