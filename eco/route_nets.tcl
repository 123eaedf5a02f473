set_thread_count $::env(ROUTE_THREADS)
read_db $::env(ROUTE_IN)

# the router's checker alone, on each box of a routed database
if {[info exists ::env(ROUTE_CHECK)]} {
  set index 0
  foreach box [split $::env(ROUTE_BOXES) \n] {
    drt::check_drc -box $box -output_file $::env(ROUTE_CHECK)_$index.rpt
    incr index
  }
  exit
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# A marker against a held wire stays whatever the router does, and its later passes would walk the whole die for
# it, so the caller sets few passes and releases that held net instead.
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(ROUTE_DRC) -verbose 1
write_db $::env(ROUTE_OUT)
