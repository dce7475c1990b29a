source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/3_1_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops in bands across the block, alternating direction from band to band
proc serpentine {flops band upward} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend banded [list $inst $x [expr {int($y / $band)}]]
  }
  set order {}
  set forward 1
  foreach band_index [lsort -integer -unique [lmap flop $banded {lindex $flop 2}]] {
    set members [lsearch -all -inline -index 2 -integer $banded $band_index]
    set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap member $members {lindex $member 0}]
    set forward [expr {!$forward}]
  }
  if {!$upward} {
    set order [lreverse $order]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flops [lsort -real -index 1 $flops]
set half [expr {[llength $flops] / 2}]

# chain 0 takes the west half of the flops and chain 1 the east half. each runs away from the pin edge through
# the inner half of its flops and back through the outer half, to end near the pins where it starts
set band 5.4
foreach chain {0 1} members [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set quarter [expr {[llength $members] / 2}]
  if {$chain == 0} {
    set outer [lrange $members 0 [expr {$quarter - 1}]]
    set inner [lrange $members $quarter end]
  } else {
    set inner [lrange $members 0 [expr {$quarter - 1}]]
    set outer [lrange $members $quarter end]
  }
  set order [concat [serpentine $inner $band 1] [serpentine $outer $band 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # the RTL ties scan_out low, so its port moves from the tie net to the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $tie_cell
  }
  puts "scan: chain $chain holds [llength $order] flops"
}

write_db $::env(BUILD_DIR)/3_2_stitch.odb
