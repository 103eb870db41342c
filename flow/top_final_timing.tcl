# ==========================================================================
# top_final_timing.tcl : timing, parasitics and IR estimate of the final top
# ==========================================================================

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/6_final.odb
source flow/checks.tcl

# --------------------------------------------------------------------------
# Timing on extracted parasitics
# --------------------------------------------------------------------------
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $engine_dir/psp_engine_slow.lib
read_liberty -corner fast $engine_dir/psp_engine_fast.lib
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# The kit has one set of extraction rules, so both corners read the same
# SPEF, each by its own read_spef. The port budgets count from the
# register nearest the mean clock arrival, found when the SDC is read, so
# the SDC comes after the wires: read before them on eco-5, it chose a
# reference 87 ps after sign-off's mean at FF. The wires are read again
# after it, since a load set after the parasitics is timed wrongly until
# they are read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}

set timing_report $out_dir/reports/6_final_timing.rpt
set stream [open $timing_report w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $stream [format "%-6s %-4s worst %9.1f ps  total %11.1f ps" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
close $stream
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $timing_report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew -setup -scenes slow >> $timing_report
report_clock_skew -hold -scenes fast >> $timing_report

# --------------------------------------------------------------------------
# Static IR estimate
# --------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). They take the extraction rules' sheet values. Each rail is
# fed from bumps of 16 um on a 50 um pitch. The engines' views carry no
# power, so each engine is counted with its SRAMs alone (four 256x128 at
# 3.0 mW and two 256x64 at 1.8 mW), which makes the figure a lower bound.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach engine [get_cells u_engine*] {
  set_pdnsim_inst_power -inst [get_full_name $engine] -power 15.6e-3
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
set ir_report $out_dir/reports/6_final_ir.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS \
    -voltage_file $out_dir/reports/6_final_ir_$net.csv >> $ir_report
}

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create cells 0 fill 0 taps 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    }
  }
}

set summary [open $out_dir/reports/6_final_summary.txt w]
puts $summary [format "%-32s %10d" "cells, fill and taps aside" [dict get $counts cells]]
puts $summary [format "%-32s %10d" "buffers and delay cells" [dict get $counts buffers]]
puts $summary [format "%-32s %10d" "fillers" [dict get $counts fill]]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-32s %10.1f ps" "worst setup slack, $corner" \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  puts $summary [format "%-32s %10.1f ps" "worst hold slack, $corner" \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $summary
