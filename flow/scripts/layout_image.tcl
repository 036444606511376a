# PNG of a placed database: cells, macros, pins and the M5 and M6 straps
#
# Environment: SLICE_ODB, SLICE_IMAGE and, for another width in pixels,
# SLICE_IMAGE_PIXELS. SLICE_IMAGE_ROUTING=1 shows the signal wires of a routed
# database too. Needs QT_QPA_PLATFORM=offscreen without a display.

read_db $::env(SLICE_ODB)
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set signal [expr {[info exists ::env(SLICE_IMAGE_ROUTING)] && $::env(SLICE_IMAGE_ROUTING) ? "true" : "false"}]
gui::show [string map [list SIGNAL $signal IMAGE $::env(SLICE_IMAGE) RESOLUTION [expr {$width / [expr {[info exists ::env(SLICE_IMAGE_PIXELS)] ? $::env(SLICE_IMAGE_PIXELS) : 1200}]}]] {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible SIGNAL
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution RESOLUTION IMAGE
}] false
