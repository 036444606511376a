# Before global routing: layer capacities, and a cap on the setup repair

# The strip's overflow is horizontal, on M2, M4 and M6, in the column under
# host port 2, where port 2's request path meets slice 5's stations and the
# other ports' buses. With 95% of M4 to M7 the global route had no overflow,
# but the detailed router could not realize it there and stopped at 5,809
# violations. The strip is now 166 rows tall, and the router gets capacities
# near the platform's own: 80% of M4 to M7, 70% of M2, whose pin access is
# heavy under the stations, and the platform's 75% of M3.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7

# The flow's repair after global routing runs setup and hold together. Setup
# is capped as after the clock tree (post_cts.tcl), since the request hops
# are a matter of layers and floorplan, and hold repair runs in full. The
# timing repair removes and moves buffers on nets that the slew repair had
# already passed, so the slew repair runs once more behind it, and the flow
# then legalizes and routes the changed nets again.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup -max_iterations 400 {*}$args
  flow_repair_timing_helper -hold {*}$args
  repair_design_helper
}

# The flow's slew repair after global routing left 100 pins over the limit once
# routed (worst 987.6 ps on the top's fourth clock trial): a BUFx3 drove about
# 300 um of M4 and M3 to two slices' stations (9.6 kohm and 72 fF extracted).
# Repeaters now stand at most 200 um apart on every net, so that the repair
# sizes each segment's driver on a wire whose layer matters less.
rename repair_design_helper flow_repair_design_helper
proc repair_design_helper {} {
  log_cmd repair_design -verbose -max_wire_length 200 -slew_margin $::env(SLEW_MARGIN)
}
