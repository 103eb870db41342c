# ==========================================================================
# top_route.tcl : top global and detailed routing
# ==========================================================================

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)
set route_step $::env(ROUTE_STEP)

# Signals use M2 to M7, with M1 reached only at the cells' pins. M8 and
# M9 carry nothing but the grid.
set signal_layers M2-M7
set clock_layers  M4-M7

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
if {$route_step eq "global"} {
  read_db $out_dir/4_cts.odb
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
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

  set_routing_layers -signal $signal_layers -clock $clock_layers

  # M2 and M3 give a quarter of their tracks to pin access in the spine's
  # rows. Above them the spine is sparse and the engines leave M7 free.
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15

  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $out_dir/reports/5_1_grt_congestion.rpt \
    -verbose

  # --------------------------------------------------------------------------
  # Repair on routed parasitics
  # --------------------------------------------------------------------------
  # The resizer reroutes the nets that it changes. Legalizing moves other
  # cells, so those nets are rerouted incrementally around it. The port
  # references follow the routed wires, as at sign-off.
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc_strict $::env(SDC)
  set_propagated_clock [all_clocks]
  repair_design -max_wire_length 200
  repair_timing -setup -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 10 -verbose
  set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]

  global_route -start_incremental
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $out_dir/reports/5_1_grt_congestion_final.rpt

  check_placement -verbose
  global_connect
  require_supplies
  estimate_parasitics -global_routing

  write_db $out_dir/5_1_grt.odb

  set timing_report $out_dir/reports/5_1_grt_timing.rpt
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
  exit
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
if {$route_step ne "detailed"} {
  error "ROUTE_STEP is $route_step, expected global or detailed"
}

read_db $out_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc $out_dir/reports/5_route_drc.rpt \
  -verbose    1

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and the kit has no
# diode cell, so the check must come out empty and there is nothing to
# repair with.
check_antennas -report_file $out_dir/reports/5_route_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

write_db $out_dir/5_route.odb
