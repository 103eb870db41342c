# ==========================================================================
# top_eco_hold.tcl : second hold and slew round on the ECO-routed top
# ==========================================================================
# The first ECO (top_eco.tcl) moves clock arrivals and then repairs hold
# and slew with the new cells' nets unannotated. On the eco-5 layout
# (738bb76) sign-off's timing, electrical and clocks checks (run
# signoff-4) passed setup and hold in every mode and corner, but read 9
# pins over the 320 ps slew limit at SS and 5 port registers, all scan
# chain heads, more than 62.5 ps from the mean clock arrival. This round
# times the routed ECO with every net extracted, moves the chain heads'
# clocks, and repairs slew and then hold as the first round does, under
# prefixes of its own. The top then loses its signal wires again, and
# top_eco_hold_fresh.tcl times the result in a session of its own and
# repairs the hold that this session could not see, before
# top_eco_route.tcl routes it.

source flow/platform.tcl
source flow/hold_eco.tcl
source flow/top_repair.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/5_3_eco.odb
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

# The port budgets count from the register nearest the mean clock
# arrival, which the SDC finds when it is read. Read before the wires,
# as the final timing did on eco-5, it chose g_row[2].u_stage.
# down_out_data_q[3] (444.6 ps at FF against sign-off's mean of 357.9 ps)
# and read -99.8 ps of hold at scan_out[217] that sign-off did not see.
# So the wires come first, the SDC next, and the wires once more, since a
# load set after the parasitics is timed wrongly until they are read
# again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
proc read_eco_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::out_dir/5_3_eco.spef
  }
}
proc read_eco_constraints {} {
  array unset ::clock_arrival::chosen
  read_sdc_strict $::env(SDC)
  set_propagated_clock [all_clocks]
  read_eco_spef
}
read_eco_spef

# The clock moves below run under the clocks alone and the SDC is read
# once, after them, as in the first round: OpenSTA crashes some time after
# a port delay with a reference pin is replaced, and this round stopped so
# (ORD-2018 in enqueueRefPinInputDelays) when it read the SDC twice.
create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

# As in the first round, the unread APB write-data inputs and the trunk's
# delay chains may stay without parasitics, and so may the first round's
# clock delay chains, which abut in the same way.
require_annotated {apb_pwdata* clk_*_delay*/Y eco_clk_*/Y eco_port_delay_*/Y}

# The margins of the first round.
set hold_margin  20.0
set setup_margin 10.0

set report $out_dir/reports/5_4_eco.rpt
file delete $report

set block [ord::get_db_block]
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [[$inst getMaster] getName]
}
# The cells and nets of the routed database, whose SPEF the next stage
# reads, so that it can tell the nets made here from the ones that lost
# their parasitics.
set stream [open $out_dir/5_4_eco_routed.txt w]
foreach inst [$block getInsts] {
  puts $stream "inst [$inst getName]"
}
foreach net [$block getNets] {
  puts $stream "net [$net getName]"
}
close $stream
global_route -start_incremental

# --------------------------------------------------------------------------
# Chain heads
# --------------------------------------------------------------------------
# In func and mbist the scan inputs keep budgets, so sign-off counts each
# chain's first flop as a port register. The first round's cone trace
# left the scan ports out, and on eco-5 sign-off's clocks check read 5 of
# 283 port registers in func more than 62.5 ps from the mean at SS, the
# earliest u_collector.fifo[1][8], head of chain 211, at 477.4 ps against
# a mean of 566.0 ps. Each clk chain's head, from the stitch stage's chain
# map, that runs more than 8 ps before the mean of all clk registers moves
# to a leaf buffer of its own, with delay buffers ahead of it, as the
# first round moved the port registers. Arrivals are the slow corner's
# late ones.
set eco_delay_cell BUFx2_ASAP7_75t_L
set eco_leaf_cell  BUFx8_ASAP7_75t_L
set clk_pins {}
set clk_by_instance [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lappend clk_pins $pin
  set name [string map {\\ {}} [[sta::sta_to_db_inst [$pin instance]] getName]]
  dict set clk_by_instance $name $pin
}
set all_mean [late_mean $clk_pins]
set stream [open $out_dir/scan_chains.tsv]
set chain_lines [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
set stream [open $report a]
puts $stream "== chain heads"
puts $stream [format "clk registers %d, mean %.1f ps" [llength $clk_pins] $all_mean]
puts $stream [format "%-6s %-50s %10s %8s %10s" chain head before buffers after]
set head_buffers 0
set heads 0
foreach line $chain_lines {
  lassign [split $line \t] chain clock length head
  if {$clock ne "clk"} {
    continue
  }
  if {![dict exists $clk_by_instance $head]} {
    error "chain $chain: head $head is not a clk register"
  }
  incr heads
  set pin [dict get $clk_by_instance $head]
  set before [late_mean [list $pin]]
  set added 0
  if {$all_mean - $before > 8.0} {
    lassign [pin_xy $pin] x y
    set leaf [insert_buffer -buffer_cell $eco_leaf_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin] -location [list $x $y] -buffer_name eco_head_leaf_$chain \
      -net_name eco_head_leaf_net_$chain]
    set added 1
    set remaining [expr {$all_mean - [late_mean [list $pin]]}]
    if {$remaining > 8.0} {
      lassign [delay_ahead [get_full_name $leaf] [list $pin] $remaining eco_head_delay_$chain] more moved
      incr added $more
    }
  }
  incr head_buffers $added
  puts $stream [format "%-6s %-50s %10.1f %8d %10.1f" $chain $head $before $added [late_mean [list $pin]]]
}
if {$heads == 0} {
  error "no clk chain head in $out_dir/scan_chains.tsv"
}
puts $stream "chain heads: $heads, clock buffers: $head_buffers"
close $stream
read_eco_constraints
report_slacks $report "ECO-routed, extracted, after the chain heads' clock moves (new nets unannotated)"
set stream [open $report a]
puts $stream "port references: [lsort [array names ::clock_arrival::chosen]]"
puts $stream [format "endpoints under the %.1f ps hold margin: %d" $hold_margin \
  [llength [hold_endpoints $hold_margin]]]
close $stream
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------
# On eco-5 sign-off read 9 pins over the 320 ps limit at SS, on nets of
# 90 to 170 um: engine scan outputs into the chain-end AND gates, the
# spine's long repair wires, and stage registers driving inverters 90 um
# away. The first round split the nets over 90% of the limit on the route
# before it; whether these were under that there or went over in the ECO
# route was not traced. Here the nets over 80% of the
# limit on the extracted ECO route get repeaters, and repair_design
# follows.
lassign [repair_slew_nets 320.0 0.8 90.0 slew2] slew_buffers slew_net_count
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
repair_design -max_wire_length 200 -slew_margin 15 -cap_margin 15
report_slacks $report "after electrical repair (new nets unannotated)"
set stream [open $report a]
puts $stream "slew repair: $slew_buffers buffers on $slew_net_count nets"
close $stream

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
lassign [vt_swap_hold $hold_margin $setup_margin] swaps left
require_consistent_timing
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the margin: [dict size $left]"
puts $stream "swaps turned back by the design's setup slack: [llength $::vt_swap_reverted]"
foreach name $::vt_swap_reverted {
  puts $stream "  $name"
}
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"

set branch_guard 15.0
lassign [hold_branch_rounds $hold_margin $branch_guard top_hold2] added upstream skipped
require_consistent_timing
set stream [open $report a]
puts $stream "delay cells added: $added, $upstream of them ahead of the endpoint's own pin"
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
  -congestion_report_file $out_dir/reports/5_4_eco_congestion.rpt

estimate_parasitics -global_routing
set stream [open $report a]
puts $stream "== slew and capacitance on global-route parasitics"
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report

global_connect
require_supplies
write_db $out_dir/5_4_1_eco_grt.odb
