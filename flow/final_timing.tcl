# ==========================================================================
# final_timing.tcl : netlist, parasitics and reports of the final engine
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/6_final.odb
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source flow/checks.tcl

set physical_only [list]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner reads the same
# parasitics, each by its own read_spef: extract_parasitics alone leaves
# the timer's nets unannotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set report $out_dir/reports/6_final_timing.rpt
report_parasitic_annotation > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -scenes slow >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report

require_slew_limits slow
