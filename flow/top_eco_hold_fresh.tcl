# ==========================================================================
# top_eco_hold_fresh.tcl : the second ECO round's hold, timed afresh
# ==========================================================================
# top_eco_hold.tcl repairs hold in the session that made its slew
# repairs. split_net moves a net's driver to a new net and leaves the
# loads on the old one, and OpenSTA goes on timing the driver pin with
# the old net's extracted load. On signoff-clean-12 (75b348d), slew2
# split the net of g_row[0].u_stage.up_in_start_q[4]/QN. That session
# then timed QN at 16.3 fF and 115 ps of slew (65.5 ps at FF), and the
# hold path to g_row[1].u_stage.up_in_start_q[4]/D at +23.5 ps, over the
# margin, so it got no delay cell. A fresh session on the round's
# database and the same SPEF read QN at 2.1 fF (40.9 ps) and the path at
# -11.2 ps; the routed round read -9.4 ps, and sign-off -8.8 ps at FF in
# every mode (runs/closure.rst section 9.6).
#
# This stage reads the round's database in a session of its own, with
# the SPEF of the route before it. Every net that the round made or split
# is then unannotated, so its wire counts as nothing, which errs towards
# less hold. What is left under the round's hold margin gets swaps and
# delay cells as in the round, under a prefix of its own, and the new
# cells are placed and globally routed; top_eco_route.tcl routes them.

source flow/platform.tcl
source flow/hold_eco.tcl
source flow/top_repair.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/5_4_1_eco_grt.odb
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

# The wires first, the SDC next, and the wires once more, as in
# top_eco_swap.tcl: the port budgets count from the register nearest the
# mean arrival, and a load set after the parasitics is timed wrongly
# until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}

# require_annotated_unless_new: stop unless every driver carries
# parasitics, bar the drivers that match a pattern of the allowed list
# and those that the round made, moved or loaded anew: a driver of a cell
# that the routed database did not hold, one on a net that it did not
# hold, and a driver or input port on a routed net that gained a load
# from a new cell. The list file names the routed database's cells
# ("inst NAME") and nets ("net NAME"), as top_eco_hold.tcl wrote it.
# Returns the number of drivers so passed.
proc require_annotated_unless_new {list_file allowed} {
  set old_insts [dict create]
  set old_nets [dict create]
  set stream [open $list_file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} {
      continue
    }
    set space [string first " " $line]
    set kind [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    switch -- $kind {
      inst { dict set old_insts [string map {\\ {}} $name] 1 }
      net  { dict set old_nets [string map {\\ {}} $name] 1 }
      default { error "$list_file: unparsed line: $line" }
    }
  }
  close $stream
  if {[dict size $old_insts] == 0 || [dict size $old_nets] == 0} {
    error "$list_file: no cells or no nets"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $text] ||
      ![regexp {Found \d+ partially unannotated drivers} $text]} {
    error "parasitics: no annotation report"
  }
  set block [ord::get_db_block]
  set new_drivers 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S.*)$} $line -> driver]} {
      continue
    }
    set driver [string map {\\ {}} [string trim $driver]]
    set matched 0
    foreach pattern $allowed {
      if {[string match $pattern $driver]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      continue
    }
    # Names are compared without the database's escapes.
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 1} {
      set inst_name [string map {\\ {}} [[sta::sta_to_db_inst [$pin instance]] getName]]
      if {![dict exists $old_insts $inst_name]} {
        incr new_drivers
        continue
      }
      set sta_net [get_nets -quiet -of_objects $pin]
      if {[llength $sta_net] != 1} {
        error "parasitics: no net on driver $driver"
      }
      set net [sta::sta_to_db_net $sta_net]
    } else {
      set net ""
      foreach bterm [$block getBTerms] {
        if {[string map {\\ {}} [$bterm getName]] eq $driver} {
          set net [$bterm getNet]
          break
        }
      }
      if {$net eq "" || $net eq "NULL"} {
        error "parasitics: driver $driver is neither a pin nor a port with a net"
      }
    }
    if {![dict exists $old_nets [string map {\\ {}} [$net getName]]]} {
      incr new_drivers
      continue
    }
    # A net that the round gave a new load, such as a delay cell ahead of
    # a pin, keeps its parasitics but misses that load.
    set edited 0
    foreach load [$net getITerms] {
      if {![dict exists $old_insts [string map {\\ {}} [[$load getInst] getName]]]} {
        set edited 1
        break
      }
    }
    if {$edited} {
      incr new_drivers
      continue
    }
    error "parasitics: $driver is not annotated, and neither it nor its net is new"
  }
  return $new_drivers
}

set new_drivers [require_annotated_unless_new $out_dir/5_4_eco_routed.txt \
  {apb_pwdata* clk_*_delay*/Y eco_clk_*/Y eco_port_delay_*/Y}]

# The margins of the round.
set hold_margin  20.0
set setup_margin 10.0
set branch_guard 15.0

set report $out_dir/reports/5_4_eco_fresh.rpt
file delete $report
set stream [open $report a]
puts $stream "drivers that the round made, moved or gave a new load, not or partly annotated: $new_drivers"
close $stream
report_slacks $report "second round, timed afresh (its new and split nets unannotated)"
set stream [open $report a]
puts $stream [format "endpoints under the %.1f ps hold margin: %d" $hold_margin \
  [llength [hold_endpoints $hold_margin]]]
close $stream
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

set block [ord::get_db_block]
set placed_insts [dict create]
foreach inst [$block getInsts] {
  dict set placed_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

lassign [vt_swap_hold $hold_margin $setup_margin] swaps left
require_consistent_timing
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the margin: [dict size $left]"
puts $stream "swaps turned back by the design's setup slack: [llength $::vt_swap_reverted]"
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"

lassign [hold_branch_rounds $hold_margin $branch_guard top_hold3] added upstream skipped
require_consistent_timing
set stream [open $report a]
puts $stream "delay cells added: $added, $upstream of them ahead of the endpoint's own pin"
dict for {name why} $skipped {
  puts $stream "left, setup too short: $name ($why)"
}
close $stream
report_slacks $report "after delay cells (new nets unannotated)"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report

set_placement_padding -global -left 0 -right 0
legalize_new_cells $placed_insts
puts "wires removed from [remove_signal_wires] nets"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/reports/5_4_eco_fresh_congestion.rpt

global_connect
require_supplies
write_db $out_dir/5_4_eco_grt.odb
