set_thread_count 1
read_db $::env(FLOW_DIR)/$::env(STAGE).odb

# The supply straps and rails would cover the picture, so they are dropped from this copy. The database is not
# written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(FLOW_DIR)/$::env(STAGE)_view.def
