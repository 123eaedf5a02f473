read_db $::env(ODB)
set block [ord::get_db_block]
set tech [$block getTech]

# a new signal net with an M3 wire across the keep-out, ending in a via up to M4
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set net [odb::dbNet_create $block wire_in_keepout]
set x1 [expr {[$keepout xMin] - 1000}]
set x2 [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x1 $y
$encoder addPoint $x2 $y
$encoder addTechVia [$tech findVia VIA34]
$encoder end
write_db $::env(BAD)
