# ==========================================================================
# eco_slew.tcl : slew repair on the routed engine's extracted wires
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/5_2_route.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source flow/checks.tcl
source flow/hold_eco.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
require_annotated

set report $out_dir/reports/5_2_slew.rpt
file delete $report
report_slacks $report "routed, extracted"
report_check_types -max_slew -max_capacitance -violators >> $report

set block [ord::get_db_block]
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# --------------------------------------------------------------------------
# Repeaters
# --------------------------------------------------------------------------
# On the clean build's extraction, 27 pins at SS read up to 347 ps against
# the 320 ps limit, behind the collar's AOI22xp5 read-data muxes of
# u_trellis2 and buffers driving 32 loads over 50 um. The placement and
# route repairs saw them under the limit on estimated wires. Every net
# with a pin over 85% of the limit gets a strong buffer beside its driver
# and repeaters at most 60 um apart, and the engine is routed again.
lassign [repair_slew_nets 320.0 0.85 60.0 slew] slew_buffers slew_net_count
report_slacks $report "after the repeaters (new nets unannotated)"
set stream [open $report a]
puts $stream "slew repair: $slew_buffers buffers on $slew_net_count nets"
close $stream

set_placement_padding -global -left 0 -right 0
legalize_new_cells $routed_insts
puts "wires removed from [remove_signal_wires] nets"
global_route -end_incremental -congestion_report_file $out_dir/reports/5_2_slew_congestion.rpt

estimate_parasitics -global_routing
set stream [open $report a]
puts $stream "== global-route parasitics"
close $stream
report_slacks $report "after global routing"
report_check_types -max_slew -max_capacitance -violators >> $report

global_connect
require_supplies
write_db $out_dir/5_2_slew_grt.odb
