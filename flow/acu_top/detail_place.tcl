# After detailed placement: setup repair of the long request hops

# Placement buffers the port-station buses only for slew and load, which left
# the hops to the far slices up to 230 ps short with weak drivers. The flow
# repairs timing only after the clock tree, so the placed timing would show
# buffering rather than the floorplan.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_buffer_percent 20
detailed_placement
check_placement -verbose
