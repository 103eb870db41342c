# ==========================================================================
# targets_utilization_low.tcl : engine 1.5 points under its utilization
# ==========================================================================

# Buffers are removed until 1.5% of the core area is gone, which is inside
# the placed band but outside the final one.
read_db $::env(ENGINE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set target [expr {0.015 * [$core dx] * [$core dy] / double($dbu * $dbu)}]

set removed 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {$removed >= $target || ![string match BUFx* [$master getName]]} {
    continue
  }
  set removed [expr {$removed + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  odb::dbInst_destroy $inst
}
puts [format "removed %.1f um2 of buffers" $removed]

write_db $::env(BAD_DB)
