# Die and core from the slice outline
source [file join [file dirname [info script]] plan.tcl]

set core_width [expr {7 * $slice_pitch + $slice_width}]
set core_width [expr {ceil($core_width / 0.054 - 1e-6) * 0.054}]
set core_height [expr {$strip_y + $strip_rows * $row - $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 803 [format "slice %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $slice_width $slice_height $slice_pitch $channel]
utl::info FLW 804 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
