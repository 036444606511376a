# After global placement: feedthrough registers, scan chains, then the supply pins of the cells added
# since the grid was built (port buffers, timing-driven repair, scan buffers)

source [file join $::env(SLICE_FLOW_DIR) feedthrough_place.tcl]

source [file join $::env(SLICE_SCRIPTS) scan_stitch.tcl]
global_connect
