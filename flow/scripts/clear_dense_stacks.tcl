# The rail-to-M7 via stacks take M3 to M6 tracks at every rail along each strap column. Where the issue unit's
# pins are densest the detailed router could not finish among them: every one of T47's 64 markers, and 122 of
# T24's 132, lay within about 10 um of the columns of two strap pairs, and 11 of T24's shorts were against the
# stacks themselves. After T47's clock tree the stacks in that spot see 388 to 496 signal pins in their 5 um
# square, where 97.5 % of the top's stacks see 380 or fewer. The stacks over the limit are removed before the
# global route, so that the router sees those tracks free, and their rails are fed from the stacks left on
# either side. At the issue unit's current, about 1 uA for each micrometre of rail, a stretch of 33 um between
# stacks drops about 4 mV on the M1 and M2 rails.

# signal pins of standard cells, counted in 1 um bins by cell centre
proc count_pins_by_bin {block dbu} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      incr pins
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu)}]
    dict incr bins "$column,$row" $pins
  }
  return $bins
}

proc pins_around {bins x y} {
  set column [expr {int($x)}]
  set row [expr {int($y)}]
  set pins 0
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key "[expr {$column + $i}],[expr {$row + $j}]"
      if {[dict exists $bins $key]} {
        incr pins [dict get $bins $key]
      }
    }
  }
  return $pins
}

proc via_levels {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# removes the M2 to M7 stack vias and their pads wherever the 5 um square around a via
# holds more than max_pins signal pins, outside the banks
proc clear_dense_stacks {max_pins max_stretch_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bins [count_pins_by_bin $block $dbu]

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks [$inst getBBox]
    }
  }

  set removed 0
  set rails [dict create]
  set histogram [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set rail_via 0
        if {[$box isVia]} {
          lassign [via_levels $box] bottom top
          if {$bottom < 2 || $top > 7} continue
          set rail_via [expr {$bottom == 2}]
        } else {
          # the stacks' own pads on M5 and M6, not straps
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level < 3 || $level > 6 || [$box xMax] - [$box xMin] > $dbu || [$box yMax] - [$box yMin] > $dbu} continue
        }
        set over_bank 0
        foreach bank $banks {
          if {[$box xMin] < [$bank xMax] && [$box xMax] > [$bank xMin] && [$box yMin] < [$bank yMax] && [$box yMax] > [$bank yMin]} {
            set over_bank 1
            break
          }
        }
        if {$over_bank} continue
        set pins [pins_around $bins $x $y]
        set dense [expr {$pins > $max_pins}]
        if {$dense} {
          lappend doomed $box
        }
        if {$rail_via} {
          dict lappend rails [format %.3f $y] [list $x $dense]
          incr removed $dense
          dict incr histogram [expr {min($pins / 20 * 20, 500)}]
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
      }
    }
  }

  # longest stretch of a rail between the stacks that are left on either side of a removed one
  set longest 0.0
  dict for {y stacks} $rails {
    set west ""
    set gap_open 0
    foreach stack [lsort -real -index 0 $stacks] {
      lassign $stack x dense
      if {$dense} {
        set gap_open 1
        continue
      }
      if {$gap_open && $west ne ""} {
        set longest [expr {max($longest, $x - $west)}]
      }
      set west $x
      set gap_open 0
    }
  }
  foreach pins [lsort -integer [dict keys $histogram]] {
    puts [format "clear_dense_stacks: %6d rail stacks with %d to %d pins in 5 um" [dict get $histogram $pins] $pins [expr {$pins + 19}]]
  }
  puts [format "clear_dense_stacks: %d rail stacks removed over %d pins in 5 um, longest rail stretch between the stacks left %.1f um" \
    $removed $max_pins $longest]
  if {$longest > $max_stretch_um} {
    error "clear_dense_stacks: a rail runs [format %.1f $longest] um without a stack, over $max_stretch_um um"
  }
  return $removed
}
