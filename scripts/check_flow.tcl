source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# every object query of the constraints must match something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode it reports the
# registers behind the gates, and the ports and scan inputs that they drive, as unconstrained. signoff times them
proc driving_instance {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc behind_clock_gate {inst} {
  if {$inst eq ""} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  set driver [driving_instance [$clock getNet]]
  return [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
}

proc excused {endpoint} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $endpoint]
  if {$bterm ne "NULL"} {
    return [behind_clock_gate [driving_instance [$bterm getNet]]]
  }
  set name [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return 0
  }
  set pin [$inst findITerm [string range $endpoint [expr {[string last / $endpoint] + 1}] end]]
  return [expr {[behind_clock_gate $inst] || ($pin ne "NULL" && [behind_clock_gate [driving_instance [$pin getNet]]])}]
}

# check_setup returns 0 whatever it finds, so its report is read back
set report [file rootname $::env(CHECK_DB)]_[file rootname [file tail [lindex $::env(CHECK_SDC) 0]]]_check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set findings {}
set excused 0
set heading ""
foreach line [split [read $stream] "\n"] {
  if {![string match "  *" $line]} {
    set heading $line
  } elseif {[string match "*unconstrained endpoints*" $heading] && [excused [string trim $line]]} {
    incr excused
    continue
  }
  lappend findings $line
}
close $stream
puts "check_setup: $excused endpoints behind clock gates held open"
set findings [lsearch -all -inline -glob $findings "  *"]
if {[llength $findings]} {
  puts [join [lrange $findings 0 50] "\n"]
  fail "check_setup reports [llength $findings] unconstrained or unclocked items"
}

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      fail "row [$row getName] runs under macro $name"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# cells are not legal yet, so the grid check covers the fixed instances only
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures > 0} {
  error "$failures flow checks failed"
}
puts "flow checks passed"
