read_db $::env(ODB)
set block [ord::get_db_block]

# the spare group nearest the middle of the west edge, with its tie nets
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [expr {([$core yMin] + [$core yMax]) / 2}]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set nearest ""
set best inf
dict for {group insts} $groups {
  set box [[lindex $insts 0] getBBox]
  set distance [expr {hypot([$box xMin] - $x0, [$box yMin] - $y0)}]
  if {$distance < $best} {
    set best $distance
    set nearest $group
  }
}
if {$nearest eq ""} {
  error "spare_group_deleted: no spare group in $::env(ODB)"
}
set insts [dict get $groups $nearest]
foreach inst $insts {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
    }
  }
}
foreach inst $insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$block findNet [$net getName]] ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
foreach inst $insts {
  odb::dbInst_destroy $inst
}
puts "spare_group_deleted: group $nearest deleted, [llength [dict get $groups $nearest]] cells"
write_db $::env(BAD)
