# ==========================================================================
# top_eco_swap.tcl : setup swaps on the ECO-routed top
# ==========================================================================
# The second ECO round (top_eco_hold.tcl) repairs with its new nets
# unannotated, and its route moves wires again. This stage times the
# routed second round with every net extracted, and each cell on a setup
# path under the target swaps to its next faster Vt flavour while every
# hold path through it keeps the hold margin (top_repair.tcl). The kit
# draws the flavours of a cell with the same pins and metal, so the
# routed wires stand as they are.

source flow/platform.tcl
source flow/hold_eco.tcl
source flow/top_repair.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/5_5_eco.odb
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

# The parasitics come from eco_extract.tcl, run in a session of its own:
# extract_parasitics drops the router's patch wires from the database in
# memory, and this stage writes the database. Written after an
# extraction, on 33662fc, the top lost every patch, and sign-off's
# routing check read 8,623 min-area and corner-spacing markers on M2 to
# M6.
# The wires come first and the SDC after them, so that the port budgets
# count from the register nearest the mean arrival, and the wires once
# more, since a load set after the parasitics is timed wrongly until
# they are read again. No clock moves here, so the SDC is read once.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_5_eco.spef
}
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_5_eco.spef
}
require_annotated {apb_pwdata* clk_*_delay*/Y eco_clk_*/Y eco_port_delay_*/Y eco_head_delay_*/Y}

# The ECO rounds' hold margin. Setup is taken to 5 ps, since the swaps
# change no wire and the figures here are the final ones.
set hold_margin  20.0
set setup_target 5.0

set report $out_dir/reports/5_6_eco.rpt
file delete $report
report_slacks $report "ECO-routed, extracted"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report

lassign [vt_swap_setup $setup_target $hold_margin] swaps left
require_consistent_timing
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the $setup_target ps target: [dict size $left]"
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report

require_supplies
write_db $out_dir/5_6_eco.odb
