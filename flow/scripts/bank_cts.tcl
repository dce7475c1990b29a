source [file join [file dirname [info script]] load.tcl]
load_stage $::env(BUILD_DIR)/3_4_place.odb

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# clock wires at the M5 resistance of the extraction rules, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the tree builder would put the macros on a tree of their own, clocked ahead of the flops.
# their clock pins are taken off the clock net here and joined to the register tree below
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets

# free leaf nets, reached from the clock port through tree buffers and never through a clock gate
set free_leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      # the tree's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDFH* $master]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend free_leaves $net
  }
}

# the net that feeds the free leaf buffers
set parents {}
foreach net $free_leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr parents [[[$iterm getInst] findITerm A] getNet]
    }
  }
}
set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
puts "cts: [llength $free_leaves] free leaf nets under [$parent getName]"

proc upstream {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

# each macro clock pin gets a buffer of its own beside it, fed from the free trunk one level above the leaves'
# parent. hung on a leaf net directly, the four data macros 50 to 70 um away slowed that leaf to 170 ps of
# slew, since each clock pin is 25 fF. the metadata read clock starts the pointer loop, so it is tapped one
# delay buffer higher, about 56 ps ahead of the mean at SS. two buffers higher broke setup from lk_en to
# the read enable
set early [upstream $parent 2]
set mean [upstream $parent 1]
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach iterm $macro_clock_pins {
  set pin [[$iterm getMTerm] getName]
  set trunk [expr {$pin eq "rclk" ? $early : $mean}]
  dict lappend groups [list [[$iterm getInst] getName] $trunk] $iterm
}
dict for {key iterms} $groups {
  lassign $key macro trunk
  foreach iterm $iterms {
    $iterm connect $trunk
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set pins [lmap iterm $iterms {get_pins $macro/[[$iterm getMTerm] getName]}]
  set name [string map {. _} $macro]_[[[lindex $iterms 0] getMTerm] getName]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets [$trunk getName]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts "cts: [lmap pin $pins {get_full_name $pin}] clocked from [$trunk getName]"
}

# registers moved off the leaves onto a tap of their own, through one buffer at their centre
proc clock_from {cells trunk name} {
  global dbu
  set clock_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
  set x 0.0
  set y 0.0
  foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $trunk
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / $dbu / [llength $clock_pins]}]
    set y [expr {$y + double($inst_y) / $dbu / [llength $clock_pins]}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$trunk getName]] -load_pins $clock_pins \
    -location [list $x $y] -buffer_name clkbuf_$name -net_name clknet_$name
  puts "cts: [llength $clock_pins] $name registers clocked from [$trunk getName]"
}

# the registered set and way that select the pointers and the valid bit for the nl_* outputs are clocked from
# the metadata read clock's tap, ahead of the leaves. on the mean tap nl_valid missed by 32 ps after routing
clock_from [get_cells {read_set_q* read_way_q*}] $early loop

# the valid group registers, whose D inputs pass a group mux after the lk_* pins, go on the mean tap. on the
# leaves nl_valid missed by 15 ps from them, and on the metadata read tap their D inputs missed by 49 ps
clock_from [get_cells valid_group_q*] $mean valid_group

set_placement_padding -global -left 0 -right 0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the port budgets count from the mean register arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 4 -verbose
# flat timing at the top reads hold inside a block 4 to 6 ps worse than here, so the block keeps that much more
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set fields {slew cap fanout input_pins}
report_checks -path_delay max -corner slow -group_path_count 5 -fields $fields -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields $fields -digits 1 > $reports/cts_hold.rpt
report_checks -path_delay min -corner fast -to [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] \
  -group_path_count 3 -format full_clock_expanded -fields $fields -digits 1 > $reports/cts_macro_hold.rpt
report_clock_skew -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/4_1_cts.odb
