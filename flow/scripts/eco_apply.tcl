source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/5_2_route.odb

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# the changes that the eco stage chose on extracted parasitics
set changed {}
proc resize {name master} {
  global block db changed
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    error "eco: cannot resize $name to $master"
  }
  $inst swapMaster [$db findMaster $master]
  lappend changed $inst
}
# a removed buffer's input and output nets become one, which is routed again from its pins
set merged {}
proc remove_buffer {name} {
  global block merged
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cannot remove $name"
  }
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  set names [lmap net $nets {$net getName}]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name was not removed"
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      lappend merged $net
    }
  }
}
source $::env(BUILD_DIR)/5_3_eco_changes.tcl
puts "eco: [llength $changed] cells resized, [llength $merged] nets merged by buffer removal"

# with ECO_MARKER_SPOTS = 1, the cells in the spots of the main route's markers move, and their nets and the
# markers' are routed again. It is left out by default: on T24's 132 markers (the trial T27) it moved 742 cells
# and routed 1,250 nets again, and the router's first pass then reworked about half of the die, with 26,458
# markers at 90 % of the pass against 49,691 at the end of the main route's first pass and at the same pace, so
# that it would cost about as much as the main route; the trial was stopped there
set spot_cells {}
set spot_nets {}
set spot_blockages {}
if {[info exists ::env(ECO_MARKER_SPOTS)] && $::env(ECO_MARKER_SPOTS)} {
  source [file join [file dirname [info script]] marker_spots.tcl]
  lassign [clear_marker_spots $reports/route_drc.rpt 2.0] spot_cells spot_nets spot_blockages
}
puts "eco: [llength $spot_cells] cells to move out of marker spots, [llength $spot_nets] nets of theirs and the markers'"
set spot_origin [dict create]
foreach inst $spot_cells {
  dict set spot_origin [$inst getName] [$inst getLocation]
}

if {[llength $changed] || [llength $merged] || [llength $spot_cells] || [llength $spot_nets]} {
  # only the resized and moved cells are legalised, and only their nets, the markers' nets and the merged
  # ones are routed again
  set movable [concat $changed $spot_cells]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # the global router's incremental mode serves the resizes. With no resize, the moved cells' nets are routed on
  # the guides stored with the database, since their cells stay within 20 um of them: in the trial T27 the
  # incremental global route of the 1,250 nets of 742 moved cells had not ended after 50 minutes, in its
  # overflow loop, while the detailed route on the stored guides started at once
  set incremental [expr {[llength $changed] || [llength $merged]}]
  if {$incremental} {
    global_route -start_incremental
  }
  if {[llength $spot_cells]} {
    detailed_placement -max_displacement {20 10}
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $spot_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set moved 0
  foreach inst $spot_cells {
    if {[$inst getLocation] ne [dict get $spot_origin [$inst getName]]} {
      incr moved
    }
  }
  puts "eco: $moved of [llength $spot_cells] cells in marker spots moved"
  set nets {}
  foreach net [concat $merged $spot_nets] {
    dict set nets [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  # a level whose main route ended with markers that the router cannot clear bounds the iterations
  # (ECO_DROUTE_END_ITER), since each further one only repeats them
  set end_iter 64
  if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
    set end_iter $::env(ECO_DROUTE_END_ITER)
  }
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iter -verbose 1
  check_placement -verbose
  global_connect
}

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $::env(BUILD_DIR)/5_3_eco.odb
