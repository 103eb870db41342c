# ==========================================================================
# floorplan_macro_off_edge.tcl : placed engine with a trellis SRAM lowered
# ==========================================================================

# u_trellis1 stands in the north row, clear of the east edge. Two M4
# tracks lower it is flush with no core edge.
read_db $::env(ENGINE_DB)
set block [ord::get_db_block]

set macro [$block findInst u_trellis1.u_macro]
set dbu [$block getDbUnitsPerMicron]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setLocation [lindex $location 0] [expr {[lindex $location 1] - round(0.096 * $dbu)}]
$macro setPlacementStatus FIRM

write_db $::env(BAD_DB)
