read_db $::env(ODB)
set block [ord::get_db_block]

# standard cells by flavour, leaving out macros and cells without a signal pin (taps, fill, decap)
set names {L LVT R RVT SL SLVT SRAM SRAM}
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> suffix]} {
    error "check_vt: no threshold flavour in the name of [$master getName]"
  }
  dict incr counts [dict get $names $suffix]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "check_vt: no standard cells in $::env(ODB)"
}
dict for {flavour count} $counts {
  puts [format "%-6s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %7d" total $total]
puts "physical-only cells left out: $physical"

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "SLVT share: %.1f%% (limit 35%%)" $share]
if {$share > 35.0} {
  error [format "check_vt: SLVT share %.1f%% is over 35%%" $share]
}
