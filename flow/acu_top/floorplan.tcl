# After the floorplan: scan flops, then the test inputs freed for the flow

source [file join $::env(TOP_SCRIPTS) top_scan_replace.tcl]

# The later stages read the SDC that this step writes. With scan_en and
# test_mode free, repair buffers their nets and hold repair covers the shift
# paths. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
