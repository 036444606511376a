# Rows only in the band and the strip, with taps and end caps
source [file join [file dirname [info script]] plan.tcl]

# Rows left in a channel are narrower than the channel, so the minimum row
# width drops them.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y [expr {$halo_rows * $row}] \
  -row_min_width [expr {$channel + 1.0}]

# the south port buffers need the whole band
set band 0
set strip 0
foreach db_row [[ord::get_db_block] getRows] {
  set y [expr {[lindex [$db_row getOrigin] 1] / double($dbu)}]
  if {$y < $slice_y - 1e-3} {
    incr band
  } elseif {$y >= $strip_y - 1e-3} {
    incr strip
  } else {
    utl::error FLW 831 "row [$db_row getName] at y $y lies beside the slices"
  }
}
if {$band != $band_rows || $strip != $strip_rows} {
  utl::error FLW 832 "found $band band rows and $strip strip rows, expected $band_rows and $strip_rows"
}
utl::info FLW 833 "$band band rows and $strip strip rows"
