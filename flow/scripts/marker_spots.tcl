# Spots of the main route's remaining markers, for the ECO stage to clear. T19 and T24 ended their detailed
# routes with 73 and 132 markers, shorts and spacing on M2 to M4, nearly all of them in two spots of the spine
# where the issue unit's densest cells lie under a pair of M7 power straps. Every rail there carries a via stack
# from M2 to M7, so the column under the straps leaves the cells beside it few tracks for their pins, and the
# router's later passes only moved the markers around. The stage moves the cells out of each spot with two free
# sites on each side and none under the power via columns, and routes their nets again.

# x ranges, in database units, of the supply's via stacks from M2 to M7 inside a window, each widened by margin
# database units on both sides and merged where they meet. The M1 to M2 vias along the rails and the vias above
# M7 are left out
proc supply_via_columns {block x1 y1 x2 y2 {margin 0}} {
  set ranges {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$level >= 2 && $level <= 6} {
          lappend ranges [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox xMax] + $margin}]]
        }
      }
    }
  }
  set columns {}
  foreach r [lsort -integer -index 0 $ranges] {
    lassign $r lo hi
    if {[llength $columns] && $lo <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max($hi, [lindex $columns end 1])}]
    } else {
      lappend columns [list $lo $hi]
    }
  }
  return $columns
}

# marker boxes from a detailed route's report, in um, as {x1 y1 x2 y2 nets}. A missing report or a line
# that is not understood stops the stage
proc read_route_markers {report} {
  if {![file readable $report]} {
    error "marker_spots: cannot read $report"
  }
  set markers {}
  set nets {}
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {[regexp {^violation type: } $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      foreach src $srcs {
        if {[regexp {^net:(.+)$} $src -> net]} {
          lappend nets $net
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $x1 $y1 $x2 $y2 $nets]
    } elseif {[string trim $line] ne ""} {
      close $f
      error "marker_spots: line not understood in $report: $line"
    }
  }
  close $f
  return $markers
}

# windows around the markers: each box grown by margin um, overlapping ones merged
proc marker_windows {markers margin} {
  set windows {}
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach w $windows {
      lassign $w ax1 ay1 ax2 ay2
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] bx1 by1 bx2 by2
        if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          lset out $i [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                         [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $w
      }
    }
    set windows $out
  }
  return $windows
}

# moves the cells out of every marker spot: returns {cells nets blockages}. The cells are padded by two sites
# for the next legalisation, the blockages keep the via columns free and are destroyed by the caller after it,
# and the nets are those of the moved cells and of the markers, whose wires are to be routed again
proc clear_marker_spots {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers [read_route_markers $report]
  set windows [marker_windows $markers $margin]
  puts "marker_spots: [llength $markers] markers in [llength $windows] spot(s)"
  set cells {}
  set nets [dict create]
  set blockages {}
  foreach marker $markers {
    foreach name [lindex $marker 4] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # the router's report drops the escapes of a bus bit's brackets
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "marker_spots: net $name of a marker is not in the design"
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  foreach w $windows {
    lassign [lmap v $w {expr {int(round($v * $dbu))}}] x1 y1 x2 y2
    set here 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend cells $inst
        dpl::set_padding_inst $inst 2 2
        incr here
      }
    }
    set columns [supply_via_columns $block $x1 $y1 $x2 $y2]
    foreach c $columns {
      lappend blockages [odb::dbBlockage_create $block [lindex $c 0] $y1 [lindex $c 1] $y2]
    }
    puts [format "marker_spots: spot (%.2f %.2f) - (%.2f %.2f) um, %d cells, %d via column(s)" {*}$w $here \
            [llength $columns]]
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $cells [dict values $nets] $blockages]
}
