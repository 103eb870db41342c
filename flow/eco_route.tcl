# ==========================================================================
# eco_route.tcl : detailed routing of the engine after the hold ECO
# ==========================================================================
# The ECO's database holds guides for every net and wires for none. It is
# routed as detail_route.tcl routes the global routes, and then timed
# with extracted parasitics.

source flow/platform.tcl

read_db $out_dir/5_3_eco_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc $out_dir/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $out_dir/reports/5_3_eco_antennas.rpt

set report $out_dir/reports/5_3_eco.rpt
set violations [detailed_route_num_drvs]
set stream [open $report a]
puts $stream "router markers after the ECO route: $violations"
close $stream
if {$violations > 0} {
  error "the ECO's detailed route left $violations markers"
}
global_connect
require_supplies
write_db $out_dir/5_3_eco.odb

# --------------------------------------------------------------------------
# Timing with extracted parasitics
# --------------------------------------------------------------------------
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source flow/checks.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set stream [open $report a]
puts $stream "== after the ECO route, extracted"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $stream [format "%-6s %-4s worst %9.2f ps  total %11.2f ps" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
close $stream
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
