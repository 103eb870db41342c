# ==========================================================================
# top_eco.tcl : hold repair on the routed top by threshold-voltage swaps
# ==========================================================================
# As the engine's ECO: the routed top is timed with parasitics extracted
# from its wires and read back at both corners, with the engines' views,
# and the cells of each short path swap to a slower Vt flavour. No wire
# changes and nothing is routed again.

source flow/platform.tcl
source flow/hold_eco.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/5_route.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $engine_dir/psp_engine_slow.lib
read_liberty -corner fast $engine_dir/psp_engine_fast.lib
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}
require_annotated

# The engines' inputs take their hold from the engines' views; the top
# keeps 10 ps, and a swap leaves 10 ps of setup.
set hold_margin  10.0
set setup_margin 10.0

set report $out_dir/reports/5_3_eco.rpt
file delete $report
report_slacks $report "routed, extracted"
set stream [open $report a]
puts $stream [format "endpoints under the %.1f ps hold margin: %d" $hold_margin \
  [llength [hold_endpoints $hold_margin]]]
close $stream
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $report

lassign [vt_swap_hold $hold_margin $setup_margin] swaps left
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the margin: [dict size $left]"
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

global_connect
require_supplies
write_db $out_dir/5_3_eco.odb
