# After the floorplan: scan flops, then the test inputs freed for the flow

source [file join $::env(SLICE_SCRIPTS) scan_replace.tcl]

# The later stages read the SDC that this step writes. With scan_en and
# test_mode free, repair buffers their nets and hold repair covers the shift
# paths, which functional case analysis would hide. Sign-off times each mode
# with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
