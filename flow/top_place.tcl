# ==========================================================================
# top_place.tcl : spine repair, detailed placement and timing
# ==========================================================================

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/3_2_place_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $engine_dir/psp_engine_slow.lib
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The top routes signals on M1 to M7, one layer above the engines.
set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# The engines' timing views put no transition limit on their inputs, so
# a net that climbs the spine to an engine pin shows no slew violation.
# A wire length limit of about one engine row buffers those nets too.
repair_design -max_wire_length 200
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# --------------------------------------------------------------------------
# Detailed placement
# --------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

write_db $out_dir/3_place.odb

# --------------------------------------------------------------------------
# Timing reports, slow corner
# --------------------------------------------------------------------------
set timing_report $out_dir/reports/3_place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report

# test_mode and scan_en are static and the chain ends shift at 100 MHz,
# but all are left free here, so their nets, which run to every engine,
# are timed at the functional period. Functional paths are reported
# apart from them.
set test_ports [get_ports {test_mode scan_en scan_in* scan_out*}]
set clock_ports [get_ports {clk pclk}]
set data_sources [concat [all_registers -clock_pins] \
  [delete_from_list [all_inputs] [concat $test_ports $clock_ports]]]
set data_sinks [concat [all_registers -data_pins] \
  [delete_from_list [all_outputs] $test_ports]]
set data_report $out_dir/reports/3_place_timing_data.rpt
report_checks -path_delay max -from $data_sources -to $data_sinks -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $data_report

# Hold where the row stages meet the engines, in both directions. The
# top's clock is still ideal here, while the engine's view carries its
# own clock paths, so these figures show the boundary before the tree.
set engines        [get_cells u_engine*]
set engine_inputs  [get_pins -of_objects $engines -filter "direction == input"]
set engine_outputs [get_pins -of_objects $engines -filter "direction == output"]
set hold_report $out_dir/reports/3_place_boundary_hold.rpt
report_checks -path_delay min -to $engine_inputs -group_path_count 10 \
  -endpoint_path_count 1 -digits 1 > $hold_report
report_checks -path_delay min -through $engine_outputs -group_path_count 10 \
  -endpoint_path_count 1 -digits 1 >> $hold_report

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create cells 0 L 0 R 0 SL 0 taps 0 flops 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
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
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cells [dict get $counts cells]

proc worst_slack_of {args} {
  set path [lindex [find_timing_paths -sort_by_slack {*}$args] 0]
  return [sta::time_sta_ui [$path slack]]
}
set data_setup [worst_slack_of -path_delay max -from $data_sources -to $data_sinks]
set hold_in    [worst_slack_of -path_delay min -to $engine_inputs]
set hold_out   [worst_slack_of -path_delay min -through $engine_outputs]

set summary [open $out_dir/reports/3_place_summary.txt w]
puts $summary [format "%-32s %10d" "cells, taps aside" $cells]
puts $summary [format "%-32s %10d" "scan flops" [dict get $counts flops]]
puts $summary [format "%-32s %10d" "taps and endcaps" [dict get $counts taps]]
foreach vt {L R SL} {
  puts $summary [format "%-32s %10d %6.1f %%" "${vt}VT cells" [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $summary [format "%-32s %10.1f um2" "cell area with taps" $cell_area]
puts $summary [format "%-32s %10.1f %%" "row utilization, spine and strip" \
  [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "%-32s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-32s %10.1f ps" "total negative setup slack" [sta::total_negative_slack -max]]
puts $summary [format "%-32s %10.1f ps" "worst setup slack, functional" $data_setup]
puts $summary [format "%-32s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
puts $summary [format "%-32s %10.1f ps" "worst hold slack, into engines" $hold_in]
puts $summary [format "%-32s %10.1f ps" "worst hold slack, out of engines" $hold_out]
close $summary
