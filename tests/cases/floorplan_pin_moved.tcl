# ==========================================================================
# floorplan_pin_moved.tcl : placed engine with in_valid moved north
# ==========================================================================

# in_valid leads the pin order at the south end. Moved beside test_mode at
# the north end, it breaks the order while staying on the west edge.
read_db $::env(ENGINE_DB)
set block [ord::get_db_block]

set anchor [lindex [[$block findBTerm test_mode] getBPins] 0]
set anchor_box [lindex [$anchor getBoxes] 0]
set moved [lindex [[$block findBTerm in_valid] getBPins] 0]
set moved_box [lindex [$moved getBoxes] 0]
set layer [$moved_box getTechLayer]
set x0 [$moved_box xMin]
set x1 [$moved_box xMax]
set height [expr {[$moved_box yMax] - [$moved_box yMin]}]
set y0 [expr {[$anchor_box yMax] + 4 * $height}]

odb::dbBPin_destroy $moved
set pin [odb::dbBPin_create [$block findBTerm in_valid]]
odb::dbBox_create $pin $layer $x0 $y0 $x1 [expr {$y0 + $height}]
$pin setPlacementStatus PLACED

write_db $::env(BAD_DB)
