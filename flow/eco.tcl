# ==========================================================================
# eco.tcl : hold repair on the routed engine with extracted parasitics
# ==========================================================================
# The routed database is timed with parasitics extracted from its wires.
# Every endpoint whose hold slack, at either corner, lies under the margin
# gets a delay cell in front of it. The database then goes back to global
# routing: every signal net loses its wires and keeps its guides, the new
# cells' nets get guides of their own, and eco_route.tcl routes the whole
# engine again.
#
# Routing only the changed nets, with the other nets' wires kept, was
# tried twice: the router read the kept wires back with some 960,000
# violations in its first pass (runs/engine_routing.rst).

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
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Hold at the top is timed flat, where the engine's own paths read 4 to 6
# ps worse than alone, so the engine keeps 8 ps.
set hold_margin 8.0

# report_slacks: worst and total slack of each corner and side, in ps.
proc report_slacks {file title} {
  set stream [open $file a]
  puts $stream "== $title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $stream [format "%-6s %-4s worst %9.2f ps  total %11.2f ps" $corner $side \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  close $stream
}

set report $out_dir/reports/5_3_eco.rpt
file delete $report
report_slacks $report "routed, extracted"
set stream [open $report a]
puts $stream [format "endpoints under the %.1f ps hold margin: %d" $hold_margin \
  [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $hold_margin]]]
close $stream
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

# --------------------------------------------------------------------------
# Delay cells
# --------------------------------------------------------------------------
# Delay of each cell at a light load, fast and slow corner (ps, from the
# kit's Liberty tables), and the least setup slack that the endpoint must
# keep for the cell to go in: the slow delay and 15 ps.
set delay_cells {
  HB1xp67_ASAP7_75t_L 14 40
  HB2xp67_ASAP7_75t_L 21 50
  HB3xp67_ASAP7_75t_L 27 62
  HB4xp67_ASAP7_75t_L 34 75
}
set hb_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hb_cells

set block [ord::get_db_block]
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [[$inst getMaster] getName]
}

# choose_cell: the smallest cell that covers the deficit, or the largest
# that setup allows; empty when none fits.
proc choose_cell {deficit setup_slack} {
  set fitting {}
  foreach {cell fast_ps setup_need} $::delay_cells {
    if {$setup_slack < $setup_need} {
      break
    }
    set fitting $cell
    if {$fast_ps >= $deficit} {
      break
    }
  }
  return $fitting
}

global_route -start_incremental

set added 0
set skipped [dict create]
for {set round 0} {$round < 6} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set inserted 0
  foreach entry $endpoints {
    lassign $entry name slack
    if {[dict exists $skipped $name]} {
      continue
    }
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack eq "INF"} {
      set setup_slack 1e6
    }
    set cell [choose_cell [expr {$hold_margin - $slack}] $setup_slack]
    if {$cell eq ""} {
      dict set skipped $name [format "hold %.1f ps, setup %.1f ps" $slack $setup_slack]
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [list $name] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
    incr inserted
  }
  puts "eco round $round: $inserted delay cells for [llength $endpoints] endpoints"
  if {$inserted == 0} {
    break
  }
}
set_dont_use $hb_cells

set stream [open $report a]
puts $stream "delay cells added: $added"
dict for {name why} $skipped {
  puts $stream "left, setup too short: $name ($why)"
}
close $stream
report_slacks $report "after delay cells (new nets unannotated)"

# --------------------------------------------------------------------------
# Legalisation of the new cells
# --------------------------------------------------------------------------
# Cells as routed stay where they are: only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $routed_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new cells, for the record.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed_insts [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "nets of the new cells: [dict size $changed_nets]"

# Every signal net loses its wires.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires removed from $destroyed nets"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/reports/5_3_eco_congestion.rpt
global_connect
require_supplies

set stream [open $report a]
puts $stream "nets of the new cells: [dict size $changed_nets]"
close $stream

write_db $out_dir/5_3_eco_grt.odb
