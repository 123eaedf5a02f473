read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# every buffer that drives a BTB or two-ahead address pin becomes the slowest buffer of the kit
set slow [$db findMaster HB1xp67_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match {u_btb.bank*.u_mem} [$inst getName]] && ![string match {u_tat.way*.u_mem} [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {![string match addr_in* [[$pin getMTerm] getName]]} continue
    foreach driver [[$pin getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set buffer [$driver getInst]
      if {[string match BUF* [[$buffer getMaster] getName]] && [$buffer swapMaster $slow]} {
        incr swapped
      }
    }
  }
}
if {$swapped == 0} {
  error "loop_slow_address_drivers: no buffer drives an address pin"
}
puts "swapped $swapped address drivers to HB1xp67_ASAP7_75t_R"
write_db $::env(BAD)
