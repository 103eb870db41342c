# ==========================================================================
# route.tcl : engine global routing and repair on routed estimates
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/4_cts.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source flow/checks.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

set report $out_dir/reports/5_1_grt_before.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]

# Setup repair removes buffers and resizes drivers, which can undo the slew
# repair above. With the phase search it left 35 pins of the metric file
# at up to 332 ps behind an AO21x2 that drove 32 flops, so slew is
# repaired again on the same estimates.
repair_design -slew_margin $repair_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing

write_guides $out_dir/5_1_grt.guide
write_db $out_dir/5_1_grt.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set report $out_dir/reports/5_1_grt_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
