set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# flow settings
if {$::env(CORE_UTILIZATION) != 54} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 54"
}
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}

# utilisation from the synthesised area, and a 3:2 outline
set property [odb::dbDoubleProperty_find $block synthesised_cell_area]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
if {$property eq "NULL"} {
  fail "the database does not record the synthesised cell area"
} else {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilisation [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}]
  puts [format "utilisation at the floorplan %.2f %%" $utilisation]
  if {abs($utilisation - 54.0) > 0.5} {
    fail [format "utilisation %.2f %% misses 54 %%" $utilisation]
  }
}
puts [format "outline %.3f x %.3f um" $die_width $die_height]
if {abs($die_width / $die_height - 1.5) > 0.015} {
  fail [format "outline ratio %.3f is not 3:2" [expr {$die_width / $die_height}]]
}

# macro arrangement: data macros along the far edge in mirrored pairs, metadata macros at the middle of the pin edge
set expected {
  u_data0.u_ram R180 data
  u_data2.u_ram MX data
  u_data1.u_ram R180 data
  u_data3.u_ram MX data
  u_meta0.u_ram MY meta
  u_meta1.u_ram R0 meta
}
set previous_right -1
foreach {name orientation kind} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], not $orientation"
  }
  if {$kind eq "data"} {
    if {[$box xMin] < $previous_right} {
      fail "macro $name is out of order along the far edge"
    }
    set previous_right [$box xMax]
    if {[microns [expr {[$core yMax] - [$box yMax]}]] > 0.1} {
      fail "macro $name is not at the far edge"
    }
  } else {
    if {[microns [expr {[$box yMin] - [$core yMin]}]] > 6.0} {
      fail "macro $name is not at the pin edge"
    }
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $middle) > 15.0} {
      fail "macro $name is not at the middle of the pin edge"
    }
  }
}

# halos: no row and no cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo + 1}]
  set right [expr {[$box xMax] + $halo - 1}]
  set bottom [expr {[$box yMin] - $halo + 1}]
  set top [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      fail "cell [$cell getName] lies in the halo of [$inst getName]"
    }
  }
}

# pins: signals on the spine edge, the loop's pins at its middle, supplies on M6
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin $name is on $layer"
        }
        continue
      }
      if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
        fail "pin $name is not on the spine edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        fail "pin $name is on $layer, above M6"
      }
      if {[string match lk_* $name] || [string match nl_* $name]} {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {abs($x - $middle) > 0.1 * $die_width} {
          fail [format "loop pin %s is %.1f um from the middle" $name [expr {$x - $middle}]]
        }
      }
    }
  }
}

# supply wiring stays at or below M6
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan chains, traced through buffers from each scan input to its scan output
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[$current getId] in $seen} continue
    lappend seen [$current getId]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    fail "register [$inst getName] ($master) is not a scan flop"
  }
}
set lengths {}
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set length 0
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL"} {
    set successors [chain_successors $net]
    set flops [lsearch -all -inline -index 0 $successors flop]
    set ports [lsearch -all -inline -index 0 $successors port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[$inst getId] in $chained} {
        fail "chain $chain runs into [$inst getName] twice"
        break
      }
      lappend chained [$inst getId]
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      fail "chain $chain forks or stops after $length flops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end'"
  }
  puts "chain $chain: $length flops"
  lappend lengths $length
}
if {[llength $lengths] != 2} {
  fail "[llength $lengths] chains, not 2"
} elseif {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
  fail "chains of $lengths flops differ by more than 10 %"
}

if {$failures > 0} {
  error "$failures floorplan and scan targets missed"
}
puts "floorplan and scan targets met"
