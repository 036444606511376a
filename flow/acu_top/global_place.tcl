# After global placement: regions released, port buffers back at their pins, then the scan chains

# The regions have done their work once the cells are spread. The detailed
# placer's improvement pass and the placement check fail on them in this
# version (DPL-0400 and a range error), and repair buffers would stay outside.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source [file join $::env(TOP_FLOW_DIR) port_buffers.tcl]
source [file join $::env(TOP_SCRIPTS) top_scan_stitch.tcl]
global_connect
