source eco/final.tcl

# Spares and their ties are dont_touch, so that no later repair uses or removes them. The database is read again,
# because release 1.1's final stage leaves the keep-out's obstructions out of the block that it has open.
set spare_db [odb::dbDatabase_create]
odb::read_db $spare_db $eco_dir/final.odb
set marked 0
foreach inst [[[$spare_db getChip] getBlock] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
if {!$marked} {
  error "final: no spare cell in $eco_dir/final.odb"
}
puts "final: $marked spare and tie cells dont_touch"
odb::write_db $spare_db $eco_dir/final.odb
