source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master, in the order of the macro numbering
set data {}
set meta {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend data [$inst getName] }
    fakeregfile_64x64 { lappend meta [$inst getName] }
  }
}
set data [lsort -dictionary $data]
set meta [lsort -dictionary $meta]
if {[llength $data] != 4 || [llength $meta] != 2} {
  error "expected 4 data and 2 metadata macros, found [llength $data] and [llength $meta]"
}

# data macros along the far edge, way 0 and way 1 of uops 0-1, then of uops 2-3, each pair with its pin edges
# facing across a shared channel. all four are flipped upside down to bring address, enables and clock, which
# are on the pointer loop, nearest the spine
set data_width 33.25
set data_height 46.8
# place_macro moves a macro by up to half an M4 pitch to put its pins on track, so start one pitch low
set data_y [expr {$core_top - $data_height - 0.048}]
set channel [expr {($core_right - $core_left - 4 * $data_width) / 2}]
set data_x [list \
  $core_left \
  [expr {$core_left + $data_width + $channel}] \
  [expr {$core_right - 2 * $data_width - $channel}] \
  [expr {$core_right - $data_width}]]
foreach name [lmap index {0 2 1 3} {lindex $data $index}] x $data_x orientation {R180 MX R180 MX} {
  place_macro -macro_name $name -location [list $x $data_y] -orientation $orientation
}

# metadata macros at the middle of the spine edge, pin edges facing the loop's pins between them
set meta_width 8.36
set meta_channel $::env(META_CHANNEL)
set meta_y [expr {$core_bottom + $::env(META_EDGE_GAP)}]
set middle [expr {($core_left + $core_right) / 2}]
place_macro -macro_name [lindex $meta 0] -location [list [expr {$middle - $meta_channel / 2 - $meta_width}] $meta_y] -orientation MY
place_macro -macro_name [lindex $meta 1] -location [list [expr {$middle + $meta_channel / 2}] $meta_y] -orientation R0

foreach name [concat $data $meta] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

write_db $::env(BUILD_DIR)/2_2_macros.odb
