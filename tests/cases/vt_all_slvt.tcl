read_db $::env(ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]

# every LVT cell with an SLVT twin takes the twin, the spares too
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD)
