# Bad input for check_targets: one write-bus output pin moved two M5 tracks east
set port [[ord::get_db_block] findBTerm {dp_wr_out[100]}]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 + 96}] $y0 [expr {$x1 + 96}] $y1
