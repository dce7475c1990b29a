proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power ratios: $name is not set"
  }
  return $::env($name)
}

proc readable {name path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "power ratios: cannot read $name ($path)"
  }
  return $path
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# a report as text, through a file, since sta writes reports to the terminal
proc report_text {args} {
  set file [file join $::env(POWER_OUT) report.tmp]
  {*}$args > $file
  return [file_text $file]
}

set out [input POWER_OUT]
set runs [input POWER_RUNS]
set lines {}
set problems {}

# limits of standard-cell power against full load, macro power an access, and the checks' own bounds
set limits {idle 15.0 one_window 60.0}
set access_mw {64x256 4.0 64x64 1.5}
set access_ports {64x256 32 64x64 32}
set untraced_pins_max_pct 0.5
set unannotated_drivers_max_pct 1.0

if {[catch {
  set platform [input FLOW_HOME]/platforms/asap7/lib/NLDM
  set macro_liberty [input POWER_MACRO_LIBERTY]
  set top_spef [input POWER_TOP_SPEF]
  set bank_spef [input POWER_BANK_SPEF]

  # typical corner, as for the sign-off power
  foreach vt {RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/asap7sc7p5t_${group}_${vt}_TT_nldm_$release.lib.gz
    }
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  read_liberty [readable "the 64x256 view" $macro_liberty/fakeram7_64x256.lib]
  read_liberty [readable "the 64x64 view" $macro_liberty/fakeregfile_64x64.lib]

  read_verilog [readable POWER_BANK_NETLIST [input POWER_BANK_NETLIST]]
  read_verilog [readable POWER_TOP_NETLIST [input POWER_TOP_NETLIST]]
  link_design uop_cache
  foreach source [split [string trim [file_text [readable POWER_SOURCES [input POWER_SOURCES]]]] "\n"] {
    lappend lines "input [join $source " "]"
  }
  set cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0"]]
  set macros [llength [get_cells -hierarchical -filter "ref_name =~ fake*"]]
  lappend lines "$cells cells, $macros of them macros"
  if {$macros != 48} {
    error "power ratios: $macros macros in the netlists, not 48"
  }

  # every cell but the physical ones has a Liberty view, since link_design leaves the rest as empty boxes
  set references [dict create]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
    dict incr references [get_property $cell ref_name]
  }
  dict for {reference count} $references {
    if {[get_lib_cells -quiet */$reference] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
      error "power ratios: $count cells of $reference have no Liberty view"
    }
  }

  # The top is read first, so that a net driven from inside a bank joins the
  # top's part of it. A level without parasitics keeps pin capacitance alone,
  # which the last line of the report states.
  set missing {}
  if {$top_spef eq "none"} {
    lappend missing "the top"
  } else {
    read_spef [readable POWER_TOP_SPEF $top_spef]
  }
  if {$bank_spef eq "none"} {
    lappend missing "the banks"
  } else {
    for {set bank 0} {$bank < 8} {incr bank} {
      read_spef -path u_bank$bank [readable POWER_BANK_SPEF $bank_spef]
    }
  }
  # drivers that reach a load but have no parasitics, or have them for part of their net
  set annotation [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "power ratios: no parasitic annotation summary"
  }
  if {![regexp {unannotated drivers\.(.*)Found \d+ partially} $annotation -> listing]} {
    error "power ratios: no list of unannotated drivers"
  }
  if {[llength $missing] > 0} {
    set listing ""
  }
  set loaded 0
  set clock_nets 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $listing] {
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "power ratios: cannot find the driver $name"
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] > 0} {
      incr loaded
      foreach load $loads {
        if {[get_property $load lib_pin_name] in {CLK clk rclk wclk}} {
          incr clock_nets
          break
        }
      }
    }
  }
  set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0"]]
  set share [expr {100.0 * ($loaded + $partial) / max($drivers, 1)}]
  if {[llength $missing] > 0} {
    lappend lines "parasitics: none for [join $missing " and "], $unannotated of $drivers drivers without them"
  } else {
    lappend lines [format "parasitics: %d of %d drivers with loads have none (%d of them on clock nets), %d have part (%.3f %%)" \
      $loaded $drivers $clock_nets $partial $share]
    if {$share > $unannotated_drivers_max_pct} {
      lappend problems [format "%.3f %% of the drivers have no or partial parasitics, above %.1f %%" \
        $share $unannotated_drivers_max_pct]
    }
  }

  read_sdc [readable POWER_SDC [input POWER_SDC]]
  set cell_pins [get_pins -hierarchical -filter "is_hierarchical == 0 && direction != internal"]

  foreach run $runs {
    set log [file_text [readable "the $run log" [file join $out $run activity.log]]]
    set saif_name POWER_SAIF_$run
    set saif [expr {[info exists ::env($saif_name)] ? $::env($saif_name) : [file join $out $run activity.saif]}]
    readable "the $run activity" $saif

    # the run passed, and its trace covers its window
    set verdicts [regexp -all -inline -line {^BENCH (?:PASS|FAIL)$} $log]
    if {[lindex $verdicts end] ne "BENCH PASS"} {
      error "power ratios: the $run run did not print BENCH PASS"
    }
    if {![regexp -line {^POWER SAIF from ([\d.]+) ns to ([\d.]+) ns$} $log -> from_ns to_ns]} {
      error "power ratios: the $run run wrote no complete trace"
    }
    set head [string range [file_text $saif] 0 400]
    if {![regexp {\(TIMESCALE 1ps\)} $head] || ![regexp {\(DURATION (\d+)\)} $head -> duration]} {
      error "power ratios: $saif has no duration in ps"
    }
    set window_ps [expr {round(1000.0 * $to_ns) - round(1000.0 * $from_ns)}]
    if {$duration != $window_ps} {
      lappend problems "the $run activity lasts $duration ps, but its window $window_ps ps"
    }

    # macro accesses, each an enable seen at a rising edge in the window
    set cycles {}
    set accesses [dict create 64x256 0 64x64 0]
    set ports [dict create 64x256 0 64x64 0]
    foreach {line kind count counted} [regexp -all -inline -line {^POWER ACCESSES (\S+) (\d+) in (\d+) cycles at \S+$} $log] {
      dict incr accesses $kind $count
      dict incr ports $kind
      lappend cycles $counted
    }
    foreach {kind expected} $access_ports {
      if {[dict get $ports $kind] != $expected} {
        error "power ratios: the $run log counts [dict get $ports $kind] $kind ports, not $expected"
      }
    }
    set cycles [lsort -unique $cycles]
    if {[llength $cycles] != 1 || $cycles == 0} {
      error "power ratios: the $run log gives the window's cycles as $cycles"
    }
    set macro_mw 0.0
    foreach {kind mw} $access_mw {
      set macro_mw [expr {$macro_mw + $mw * [dict get $accesses $kind] / double($cycles)}]
    }

    # every cell pin takes its activity from the trace, or from the clock while that is free
    read_saif -scope uop_cache_tb/dut $saif
    set power [report_text report_power -digits 5]
    set untraced 0
    foreach pin $cell_pins {
      if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
        incr untraced
      }
    }
    set untraced_pct [expr {100.0 * $untraced / [llength $cell_pins]}]
    if {$untraced_pct > $untraced_pins_max_pct} {
      lappend problems [format "%.2f %% of the %s pins have no traced activity, above %.1f %%" \
        $untraced_pct $run $untraced_pins_max_pct]
    }

    # standard cells take all but the macros' own internal and leakage power
    set groups [dict create]
    foreach group {Macro Total} {
      if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
        error "power ratios: no $group line in the $run power report"
      }
      dict set groups $group [list $internal $switching $leakage]
    }
    lassign [dict get $groups Total] internal switching leakage
    lassign [dict get $groups Macro] macro_internal macro_switching macro_leakage
    set internal [expr {1000.0 * ($internal - $macro_internal)}]
    set switching [expr {1000.0 * $switching}]
    set leakage [expr {1000.0 * ($leakage - $macro_leakage)}]
    set cells_mw [expr {$internal + $switching + $leakage}]
    dict set results $run [list $cells_mw $macro_mw]

    lappend lines [format "%s: %.1f to %.1f ns, %d cycles, %d of %d pins without traced activity" \
      $run $from_ns $to_ns $cycles $untraced [llength $cell_pins]]
    lappend lines [format "%s: standard cells %.3f mW, internal %.3f, switching %.3f (%.3f of it on the macros' outputs), leakage %.3f" \
      $run $cells_mw $internal $switching [expr {1000.0 * $macro_switching}] $leakage]
    lappend lines [format "%s: %.3f 64x256 and %.3f 64x64 accesses per cycle, %.3f mW" \
      $run [expr {[dict get $accesses 64x256] / double($cycles)}] [expr {[dict get $accesses 64x64] / double($cycles)}] $macro_mw]
  }

  # ratios against full load
  lassign [dict get $results workload] full_cells full_macros
  if {$full_cells <= 0.0} {
    error "power ratios: no full-load power"
  }
  lappend lines ""
  lappend lines [format "%-11s %13s %9s %9s %14s %6s  %s" run "std cells mW" "macro mW" "total mW" "ratio (cells)" limit verdict]
  set failed 0
  foreach run $runs {
    lassign [dict get $results $run] cells_mw macro_mw
    set ratio [expr {100.0 * $cells_mw / $full_cells}]
    if {[dict exists $limits $run]} {
      set limit [dict get $limits $run]
      set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
      set limit_text [format "%.0f %%" $limit]
    } else {
      set verdict "full load"
      set limit_text "-"
    }
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    lappend lines [format "%-11s %13.3f %9.3f %9.3f %12.1f %% %6s  %s" \
      $run $cells_mw $macro_mw [expr {$cells_mw + $macro_mw}] $ratio $limit_text $verdict]
  }
  foreach problem $problems {
    lappend lines "ERROR $problem"
  }
  set verdict [expr {$failed || [llength $problems] > 0 ? "POWER RATIOS FAIL" : "POWER RATIOS PASS"}]
  if {[llength $missing] > 0} {
    append verdict ", without parasitics for [join $missing " and "]"
  }
  lappend lines $verdict
} message]} {
  lappend lines "ERROR $message"
  lappend lines "POWER RATIOS FAIL"
}

set channel [open [input POWER_REPORT] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[string match "POWER RATIOS PASS*" [lindex $lines end]] ? 0 : 1}]
