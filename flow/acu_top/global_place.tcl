# After global placement: port buffers back at their pins, then the scan chains

source [file join $::env(TOP_FLOW_DIR) port_buffers.tcl]
source [file join $::env(TOP_SCRIPTS) top_scan_stitch.tcl]
global_connect
