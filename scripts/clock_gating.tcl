# share of flops behind clock gates, read from one or more databases
# CHECK_DBS holds "database copies" pairs, so that the bank counts once for each placed copy
set gated 0
set total 0

foreach {database copies} $::env(CHECK_DBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set level_gated 0
  set level_total 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match "ICG*" [$master getName]]} continue
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} {
      error "no clock pin found on [$inst getName] ([$master getName])"
    }
    incr level_total
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
        incr level_gated
        break
      }
    }
  }

  if {$level_total == 0} {
    error "$database holds no flops"
  }
  puts [format "%s: %d of %d flops behind a clock gate (%.1f %%), counted %d times" \
    [$block getName] $level_gated $level_total [expr {100.0 * $level_gated / $level_total}] $copies]
  incr gated [expr {$copies * $level_gated}]
  incr total [expr {$copies * $level_total}]
  odb::dbDatabase_destroy $db
}

set share [expr {100.0 * $gated / $total}]
puts [format "all levels: %d of %d flops behind a clock gate (%.2f %%)" $gated $total $share]
if {$share < $::env(GATED_MIN_PCT)} {
  error [format "%.2f %% of flops behind clock gates, below %s %%" $share $::env(GATED_MIN_PCT)]
}
