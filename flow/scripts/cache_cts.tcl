source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(BUILD_DIR)/3_4_place.odb
source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
pad_unit_cells u_issue 1

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# clock wires at the M5 resistance of the extraction rules, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the banks' clock pins join the tree as sinks with the insertion delay that their views give
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets

# leaf nets are routed on the signal layers, so a long leaf is slow: T8 routed one leaf of the check stage's
# gated tree over 223 um on M2 and M3 (9.76 kOhm, 61 fF), which clocked its flops some 360 ps late at FF and
# broke hold, port skew and clock slew. Cutting every clock wire at 60 um halved the hold miss at global route
# in a trial run from T8's placement (-98.0 ps against -181.7)
repair_clock_nets -max_wire_length 60

# the tree gives its root nets double spacing, which the router cannot meet at a clock port between pins one
# track apart (T8: two M7 spacing markers at the hclk pin left after 64 iterations). The stub from each
# clock port to its first buffer routes with the default rule
foreach port {clk hclk tck} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[$port_net getNonDefaultRule] ne "NULL"} {
    puts "cts: default rule on the net of clock port $port"
    $port_net setNonDefaultRule NULL
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder clocks each bank's pin so that the pin plus the view's longest internal tree path meets the
# register tree's leaves, but the top's registers sit one clock gate and its own subtree below those leaves. T7
# clocked the top's registers at 757 ps on average at SS and the banks' registers at about 690, so every path
# into a bank lost that difference and the banks' responses reached the check stage's registers too early.
# Each bank's pin is delayed by a chain of buffers until the pin's latency plus the midpoint of the bank's own
# tree (the view's shortest and longest clock tree paths) meets the top registers' mean latency at SS.
proc bank_tree_midpoint {lib} {
  set text [read [set file [open $lib]]]
  close $file
  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 6} {
    error "expected one min and one max clock tree path rise arc in $lib, found [expr {[llength $found] / 3}]"
  }
  return [expr {([lindex $found 2] + [lindex $found 5]) / 2.0}]
}

proc top_register_latency {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "uop_bank"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register of clk has a clock arrival"
  }
  return [list [expr {$sum / $count}] $count]
}

set bank_midpoint [bank_tree_midpoint $::env(BANK_DIR)/uop_bank_slow.lib]
lassign [top_register_latency] top_mean top_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_R
puts [format "bank clock: top registers %d, mean latency %.1f ps at SS, bank tree midpoint %.1f ps" \
  $top_count $top_mean $bank_midpoint]
set banks {}
foreach cell [get_cells -filter "ref_name == uop_bank" *] {
  lappend banks [get_property $cell full_name]
}
foreach bank [lsort $banks] {
  set pin [get_pins $bank/clk]
  set start [get_property $pin arrival_max_rise]
  set inst [$block findInst $bank]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  # the chain stands in the spine, just off the bank's edge that carries the pin
  set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] / double($dbu) + 2.0 : [$box yMin] / double($dbu) - 2.0}]
  for {set step 0} {$step < 16} {incr step} {
    set need [expr {$top_mean - $bank_midpoint - [get_property $pin arrival_max_rise]}]
    if {$need < 15.0} break
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin -location [list $x $y] \
      -buffer_name ${bank}_clk_delay$step -net_name ${bank}_clk_delay$step
    estimate_parasitics -placement
  }
  puts [format "bank clock: %s pin %.1f -> %.1f ps at SS with %d buffers, registers at about %.1f" \
    $bank $start [get_property $pin arrival_max_rise] $step [expr {[get_property $pin arrival_max_rise] + $bank_midpoint}]]
}

# port registers within sign-off's port skew (5 % of the period about their mean clock arrival): the early ones
# are delayed until the mean lies within 40 ps of the latest, and each within 15 ps below that mean. On T14's
# tree (placement parasitics) three rounds took them from 717 to 889 ps (mean 801) to 819 to 889 ps with 190
# buffers at a margin of 30 ps; the margin of 15 ps leaves room for the routed latencies
source $::env(PROJECT_DIR)/flow/scripts/balance_port_clocks.tcl
estimate_parasitics -placement
balance_port_clocks clk {clk hclk tck scan_en test_mode} 15 40 6 BUFx4_ASAP7_75t_R

set_placement_padding -global -left 0 -right 0
detailed_placement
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
# the banks' views carry no slew limit on their inputs, so the repair left a wire into u_bank3/lk_set[4] with
# 441 ps of slew and 146 ps of wire delay (the first tree built from T9's placement). The standard cells' own
# limit of 320 ps at SS is set on the whole design, which binds the banks' pins too
set_max_transition 320 [current_design]

# the banks' input pins carry no slew limit in their views, so placement left a 200 um wire into u_bank3/lk_set[4]
# with one driver at the far end (T7: 441 ps of slew and 146 ps of wire at the pin). Wires are cut at 150 um
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# setup repair is bounded here, since the loop and the check stage miss by more than resizing can mend
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set fields {slew cap fanout input_pins}
report_checks -path_delay max -corner slow -group_path_count 5 -fields $fields -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields $fields -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 >> $reports/cts_skew.rpt
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_tns -digits 1
report_design_area

write_db $::env(BUILD_DIR)/4_1_cts.odb
