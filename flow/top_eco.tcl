# ==========================================================================
# top_eco.tcl : hold repair on the routed top
# ==========================================================================
# As the engine's ECO: the routed top is timed with parasitics extracted
# from its wires and read back at both corners, with the engines' views,
# and the cells of each short path swap to a slower Vt flavour. Endpoints
# that the swaps leave under the margin get delay cells; the top then
# loses every signal wire, keeps its guides, and top_eco_route.tcl routes
# it again.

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
# Without parasitics may stay: the APB write-data inputs that no register
# reads (bits 4 to 31), whose nets have no wire, and the trunk's delay
# chains, whose cells abut so that the extracted nets miss some pins.
require_annotated {apb_pwdata* clk_*_delay*/Y}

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

set block [ord::get_db_block]
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

lassign [vt_swap_hold $hold_margin $setup_margin] swaps left
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the margin: [dict size $left]"
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"

lassign [hold_delay_rounds $hold_margin top_hold] added skipped
set stream [open $report a]
puts $stream "delay cells added: $added"
dict for {name why} $skipped {
  puts $stream "left, setup too short: $name ($why)"
}
close $stream
report_slacks $report "after delay cells (new nets unannotated)"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

set_placement_padding -global -left 0 -right 0
legalize_new_cells $routed_insts
puts "wires removed from [remove_signal_wires] nets"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/reports/5_2_eco_congestion.rpt

global_connect
require_supplies
write_db $out_dir/5_2_eco_grt.odb
