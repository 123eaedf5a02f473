read_db $::env(ODB)
set block [ord::get_db_block]

proc history_flop {block index} {
  set prefix "u_history.history\\\[$index\\\]\$"
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no flop for history bit $index"
}

# functional inputs of history bits 10 and 11 swapped
set first [history_flop $block 10]
set second [history_flop $block 11]
set first_net [[$first findITerm D] getNet]
set second_net [[$second findITerm D] getNet]
[$first findITerm D] disconnect
[$second findITerm D] disconnect
[$first findITerm D] connect $second_net
[$second findITerm D] connect $first_net
puts "functional inputs of [$first getName] and [$second getName] swapped"
write_db $::env(BAD)
