source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/1_synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
odb::dbDoubleProperty_create $block synthesised_cell_area $cell_area

# die of width 1.5 times its height, so (1.5 h - 2 m) (h - 2 m) = core area
set margin $::env(CORE_MARGIN)
set height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set core_height [expr {ceil(($height - 2 * $margin) / 0.54) * 0.54}]
set core_width [expr {ceil($core_area / $core_height / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# pin order along the spine edge
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged $a $b
  }
  return $merged
}

set response_uops [ports {rsp_uops*}]
set fill_uops [ports {fl_uops*}]
set order [interleave [lrange $response_uops 0 255] [lrange $fill_uops 0 255]]
foreach pattern {rsp_meta* rsp_hit rsp_way rsp_fill_match lk_key* lk_by_addr lk_way lk_en lk_set*} {
  lappend order {*}[ports $pattern]
}
lappend order clk
foreach pattern {nl_valid nl_ptr0* nl_ptr1* rst_n fl_valid fl_set* fl_key* fl_count* fl_invalidate fl_done fl_done_set* \
                 tr_valid tr_set* tr_way tr_ptrs* bist_en bist_req bist_write bist_addr* bist_data bist_clear bist_fail* \
                 scan_en test_mode scan_in* scan_out*} {
  lappend order {*}[ports $pattern]
}
lappend order {*}[interleave [lrange $response_uops 256 511] [lrange $fill_uops 256 511]]

if {[llength $order] != [llength [$block getBTerms]] || [llength [lsort -unique $order]] != [llength $order]} {
  error "pin order names [llength [lsort -unique $order]] of [llength [$block getBTerms]] ports"
}

# pins on the south edge
# place_pin centres a pin on its location, so each is set half its length inside the die
set pitch 0.048
set offset 0.012
set length 0.192
set step [expr {($die_width - 2 * $margin) / [llength $order]}]
set index 0
foreach name $order {
  set x [expr {$margin + ($index + 0.5) * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$length / 2}]] -pin_size [list 0.024 $length] -placed_status
  incr index
}

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
