# ==========================================================================
# place.tcl : engine repair and detailed placement
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/3_2_place_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
source flow/checks.tcl
read_sdc_strict $::env(SDC)
require_constrained
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
repair_design -slew_margin $repair_slew_margin
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
improve_placement
optimize_mirroring

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
# Setup is repaired here on legal positions, ahead of the clock tree,
# because the state processors' stages leave synthesis at the edge of the
# period. Most of the repair moves LVT cells to SLVT. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect
require_supplies
require_legal_macros
estimate_parasitics -placement

write_db $out_dir/3_place.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set timing_report $out_dir/reports/3_place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report

# Traceback reads an entry and forms the next address in one cycle, from
# the trellis SRAMs' clock through their data to their address pins.
set trellis_rams [get_cells -filter "ref_name == fakeram_256x128" *]
report_checks -path_delay max \
  -from    [get_pins -of_objects $trellis_rams -filter "name == clk"] \
  -through [get_pins -of_objects $trellis_rams -filter "name =~ rd_out*"] \
  -to      [get_pins -of_objects $trellis_rams -filter "name =~ addr_in*"] \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/3_place_traceback.rpt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create cells 0 L 0 R 0 SL 0 taps 0 flops 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts flops
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts $vt
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells [dict get $counts cells]

set summary [open $out_dir/reports/3_place_summary.txt w]
puts $summary [format "%-28s %10d" "cells, taps aside" $cells]
puts $summary [format "%-28s %10d" "scan flops" [dict get $counts flops]]
puts $summary [format "%-28s %10d" "taps and endcaps" [dict get $counts taps]]
foreach vt {L R SL} {
  puts $summary [format "%-28s %10d %6.1f %%" "${vt}VT cells" [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $summary [format "%-28s %10.1f um2" "cell area with taps" $cell_area]
puts $summary [format "%-28s %10.1f um2" "SRAM area" $macro_area]
puts $summary [format "%-28s %10.1f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10.1f ps" "worst slack" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
close $summary
