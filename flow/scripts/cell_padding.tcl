# The issue unit's cells keep a site free on each side at every legalisation of the top. T19's detailed route
# held at 73 violations for three passes, shorts and end-of-line spacing on M2 and M3 in two spots of the spine
# at about (266, 143) and (276, 141) um, where 544 of the 565 cells belong to the issue unit. Those 5 um squares
# held 430 to 460 signal pins at 40 to 50 % cell area, against about 390 pins at 60 % in the rest of the
# spine, so pins rather than area were too dense for the router. The unit has about 2,800 cells and 310 um2,
# and the two sites add about a quarter to its area.
# The padding lives in the detailed placer's memory, so each stage that legalises sets it again.

proc pad_unit_cells {prefix sites} {
  set padded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix/* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      dpl::set_padding_inst $inst $sites $sites
      incr padded
    }
  }
  if {$padded == 0} {
    error "pad_unit_cells: no cells under $prefix"
  }
  puts "pad_unit_cells: $padded cells under $prefix padded by $sites site(s) on each side"
}
