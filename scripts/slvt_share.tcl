# usage: tclsh scripts/slvt_share.tcl netlist top limit_pct [black_box ...]
# physical-only cells (taps, fillers, decaps) are left out, and every other
# cell must carry a threshold suffix or be a named black box
lassign $argv netlist top limit
set black_boxes [lrange $argv 3 end]
if {$netlist eq "" || $top eq "" || ![string is double -strict $limit]} {
  puts stderr "usage: slvt_share.tcl netlist top limit_pct \[black_box ...\]"
  exit 2
}

set file [open $netlist]
set text [read $file]
close $file

# instances by module, and every other line accounted for
set module ""
set open_statement 0
set number 0
set keywords {input output inout wire assign supply0 supply1 tri reg}
foreach line [split $text \n] {
  incr number
  if {[string trim $line] eq "" || [regexp {^\s*//} $line]} continue
  if {$open_statement} {
    if {[string first ";" $line] >= 0} {
      set open_statement 0
    }
    continue
  }
  if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
    set module $name
    set cells($module) {}
    set open_statement [expr {[string first ";" $line] < 0}]
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
    continue
  }
  if {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s} $line -> word] && $word in $keywords} {
    set open_statement [expr {[string first ";" $line] < 0}]
    continue
  }
  if {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} {
    lappend cells($module) $master
    set open_statement [expr {[string first ";" $line] < 0}]
    continue
  }
  puts stderr "unparsed line $number: [string trim $line]"
  exit 1
}
if {![info exists cells($top)]} {
  puts stderr "module $top not found in $netlist"
  exit 1
}

# count through the hierarchy
array set count {R 0 L 0 SL 0 physical 0 black_box 0}
proc walk {module copies} {
  global cells count black_boxes
  foreach master $cells($module) {
    if {[info exists cells($master)]} {
      walk $master $copies
    } elseif {$master in $black_boxes} {
      incr count(black_box) $copies
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr count(physical) $copies
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      incr count($vt) $copies
    } else {
      puts stderr "unknown cell $master in module $module"
      exit 1
    }
  }
}
walk $top 1

set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  puts stderr "no standard cells found in $top"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "%s: %d cells, %d SLVT (%.1f %%), %d LVT, %d RVT; %d physical-only and %d black-box instances left out" \
  $top $total $count(SL) $share $count(L) $count(R) $count(physical) $count(black_box)]
if {$share > $limit} {
  puts [format "slvt_share FAIL %s %.1f %% above %s %%" $top $share $limit]
  exit 1
}
puts [format "slvt_share PASS %s %.1f %% within %s %%" $top $share $limit]
