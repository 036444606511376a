# Floorplan figures shared by the floorplan hooks

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster acu_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 801 "no LEF defines acu_slice"
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Slices stand on a 1.728 um grid in x, where the placement sites (0.054 um)
# and the vertical tracks of M1 to M7 (0.036, 0.048, 0.064 um) all repeat, so
# every slice pin lands on a track of the top.
set grid 1.728
set row 0.27
set min_channel 6.0
set slice_pitch [expr {ceil(($slice_width + $min_channel) / $grid - 1e-6) * $grid}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > 12.0} {
  utl::error FLW 802 "channel of [format %.3f $channel] um is over 12 um"
}

# rows: a band for the south port buffers, a strip for the top's logic
set band_rows 18
set halo_rows 2
set strip_rows 166
set margin_x $grid
set margin_y [expr {4 * $row}]
set slice_x0 $margin_x
set slice_y [expr {$margin_y + ($band_rows + $halo_rows) * $row}]
set strip_y [expr {$slice_y + $slice_height + $halo_rows * $row}]

# Strip rows, from the bottom: each slice's stations and arbiter, a gap for
# the gates between them and the ports and for the clock trunk, then the
# host ports and port stations.
set slice_rows 64
set gap_rows 20

# A port's bus runs from its station to the port's station beside every slice
# in one cycle. Over the pins of host port 0 the station stood about 890 um
# from the centre of slice 7, and that hop missed setup by 44 ps after routing
# (the top's fourth clock trial). The placement region of each port station
# therefore lies within station_reach um of the centre of either end slice,
# which moves the end ports' stations about 170 um inward, and the wire from
# the host port to its station becomes a register hop of that length.
set station_reach 760.0
