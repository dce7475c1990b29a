package require json

# static drop of the top and the worst bank added, at 1.25 times the full-load power of each level's own run
set scale 1.25
set limit_pct 3.0

proc drop_pct {report} {
  if {![file readable $report]} {
    error "cannot read $report"
  }
  set file [open $report]
  set data [json::json2dict [read $file]]
  close $file
  if {![dict exists $data checks ir figures ir_drop_pct]} {
    error "$report has no ir_drop_pct figure in its ir check"
  }
  set value [dict get $data checks ir figures ir_drop_pct]
  # the report gives a figure either as a number or as a record whose value holds it
  if {[llength $value] > 1 && [dict exists $value value]} {
    set value [dict get $value value]
  }
  if {![string is double -strict $value] || $value <= 0} {
    error "$report gives ir_drop_pct '$value'"
  }
  return [list [dict get $data name] $value]
}

lassign [drop_pct [lindex $argv 0]] bank_name bank_pct
lassign [drop_pct [lindex $argv 1]] top_name top_pct
set combined [expr {$scale * ($bank_pct + $top_pct)}]
puts [format "ir: %s %.3f %% and %s %.3f %% at full load; %.3f %% combined at %.2f times, limit %.1f %%" \
  $bank_name $bank_pct $top_name $top_pct $combined $scale $limit_pct]
if {$combined > $limit_pct} {
  puts "ir_drop_combined FAIL"
  exit 1
}
puts "ir_drop_combined PASS"
