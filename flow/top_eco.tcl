# ==========================================================================
# top_eco.tcl : hold repair on the routed top
# ==========================================================================
# As the engine's ECO: the routed top is timed with parasitics extracted
# from its wires and read back at both corners, with the engines' views,
# and the cells of each short path swap to a slower Vt flavour. Endpoints
# that the swaps leave under the margin get delay cells; the top then
# loses every signal wire, keeps its guides, and top_eco_route.tcl routes
# it again.

source flow/platform.tcl
source flow/hold_eco.tcl
source flow/top_repair.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/5_route.odb

# --------------------------------------------------------------------------
# Engine abstract
# --------------------------------------------------------------------------
# The top was placed and routed with the engine's abstract from its global
# route, whose obstructions stop 0.5 to 1.3 um short of the final engine's.
# The final abstract is read under a library name of its own, the engines
# take its master, and the old library goes, so that the new route keeps
# clear of the final obstructions.
set engine_lef $out_dir/psp_engine_final.lef
file copy -force $engine_dir/psp_engine.lef $engine_lef
set db [ord::get_db]
set old_library [$db findLib psp_engine]
read_lef $engine_lef
set engine_master [[$db findLib psp_engine_final] findMaster psp_engine]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "psp_engine" && ![$inst swapMaster $engine_master]} {
    error "[$inst getName] does not take the final engine abstract"
  }
}
odb::dbLib_destroy $old_library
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}

# The SDC is read once, after the tree edits, which run under the clocks
# alone. Its port delays count from a reference register's clock pin, and
# OpenSTA crashes some time after such a delay is replaced or unset: read a
# second time after the balancing, as before, the SDC stopped this round
# with ORD-2018 in enqueueRefPinInputDelays, at 1 and 10 threads.
set ::clock_tree_built 1
create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
# Without parasitics may stay: the APB write-data inputs that no register
# reads (bits 4 to 31), whose nets have no wire, and the trunk's delay
# chains, whose cells abut so that the extracted nets miss some pins.
require_annotated {apb_pwdata* clk_*_delay*/Y}

# The engines' inputs take their hold from the engines' views. Flat
# timing of both levels read hold on the paths out of the engines up to
# 14 ps worse than the views do, so the top keeps 20 ps, and a swap leaves
# 10 ps of setup.
set hold_margin  20.0
set setup_margin 10.0

set block [ord::get_db_block]
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# --------------------------------------------------------------------------
# Clock arrivals on the routed tree
# --------------------------------------------------------------------------
# The tree step balances the row stages and the south strip on estimated
# wires, and the routed trunk then reached the upper rows' engines up to
# 100 ps sooner than estimated while the stage trees shrank more: on the
# a478487 layout row 3's stage ran 92 ps ahead of its engines' mean port
# register arrival (design review R7), and the spine's port registers,
# within 22 ps of each other, ran 57 to 73 ps ahead of the mean of all clk
# registers, which the late row stages lift and against which sign-off
# holds port registers to 62.5 ps. With the extracted wires, each row's
# stage tap gets delay buffers ahead of it until its registers' mean meets
# the engines' pin arrival plus the engine's mean register arrival (the
# midpoint of its view's clock tree path arcs), and the port registers of
# each leaf net move to a leaf buffer of their own, with delay buffers
# ahead of it, until their mean meets the mean of all clk registers.
# Arrivals are the slow corner's late ones throughout.
set clock_report [open $out_dir/reports/5_2_eco_clock.txt w]
set eco_delay_cell BUFx2_ASAP7_75t_L
set eco_leaf_cell  BUFx8_ASAP7_75t_L

proc view_mean_arrival {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> arc($side)]} {
      error "$lib_file has no ${side}_clock_tree_path arc"
    }
  }
  return [expr {($arc(min) + $arc(max)) / 2}]
}

set engine_mean [view_mean_arrival $engine_dir/psp_engine_slow.lib]
puts $clock_report [format "engine mean register arrival (slow view): %.1f ps" $engine_mean]
puts $clock_report ""
puts $clock_report [format "%-6s %10s %10s %10s %8s %10s" row "pins mean" "target" "stage" "buffers" "stage now"]

set block [ord::get_db_block]
set clock_buffers 0
set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend clk_pins $pin
  }
}
# Keyed by the database's instance name.
set clk_by_instance [dict create]
foreach pin $clk_pins {
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {![string match u_engine* $name]} {
    dict set clk_by_instance $name $pin
  }
}
set rows [expr {[llength [get_cells u_engine*]] / 2}]
for {set row 0} {$row < $rows} {incr row} {
  set tap ""
  foreach inst [$block getInsts] {
    if {[regexp "^clk_stage_${row}\\d+\$" [$inst getName]]} {
      lappend tap [$inst getName]
    }
  }
  if {[llength $tap] != 1} {
    error "row $row: expected one stage tap, found [llength $tap]: $tap"
  }
  # The row's stage registers, all of which hang on the stage tap.
  # (OpenROAD's get_fanin crashed on the engines' pins, so the stage is
  # taken by name rather than by its paths to the engines.)
  set stage_pins {}
  dict for {instance pin} $clk_by_instance {
    if {[regexp {^\\?g_row\\?\[(\d+)} $instance -> index] && $index == $row} {
      lappend stage_pins $pin
    }
  }
  if {[llength $stage_pins] == 0} {
    error "row $row: no stage register clock pins"
  }
  set engine_pins [get_pins [list u_engine[expr {2 * $row}]/clk u_engine[expr {2 * $row + 1}]/clk]]
  set target [expr {[late_mean $engine_pins] + $engine_mean}]
  set stage [late_mean $stage_pins]
  set added 0
  if {$target - $stage > 10.0} {
    lassign [delay_ahead $tap $stage_pins [expr {$target - $stage}] eco_clk_stage_$row] added moved
    incr clock_buffers $added
  }
  puts $clock_report [format "%-6d %10.1f %10.1f %10.1f %8d %10.1f" $row \
    [late_mean $engine_pins] $target $stage $added [late_mean $stage_pins]]
}

# Port registers as flow/clock_report.tcl takes them: the clk registers
# with a combinational path from a data input or to a data output,
# leaving out the clocks, the static test inputs, the chain ends and the
# asynchronous resets. Sign-off counts the chain heads too, in func and
# mbist; top_eco_hold.tcl moves those.
set exempt {clk pclk test_mode scan_en scan_in* scan_out* rst_n presetn}
# The cones are traced through the database: combinational cells are
# crossed, registers end the trace, and the engines stop it.
proc sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} { return 1 }
  }
  return 0
}
proc cone_registers {start_nets forward} {
  set seen [dict create]
  set found [dict create]
  set queue $start_nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { continue }
      if {[sequential $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          set next [$other getNet]
          if {$next ne "NULL" && ![$next isSpecial]} { lappend queue $next }
        }
      }
    }
  }
  return [dict values $found]
}
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  set keep 1
  foreach pattern $exempt {
    if {[string match $pattern [$bterm getName]]} { set keep 0 }
  }
  if {!$keep || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} { continue }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend output_nets [$bterm getNet]
  }
}
set port_pins [dict create]
foreach inst [concat [cone_registers $input_nets 1] [cone_registers $output_nets 0]] {
  set instance [$inst getName]
  if {[dict exists $clk_by_instance $instance]} {
    dict set port_pins $instance [dict get $clk_by_instance $instance]
  }
}
set port_clock_pins [dict values $port_pins]
if {[llength $port_clock_pins] == 0} {
  error "no port register found on clk"
}
set all_mean [late_mean $clk_pins]
set port_mean [late_mean $port_clock_pins]
puts $clock_report ""
puts $clock_report [format "clk registers %d, mean %.1f ps; port registers %d, mean %.1f ps" \
  [llength $clk_pins] $all_mean [llength $port_clock_pins] $port_mean]

# Port registers by the net that clocks them.
set groups [dict create]
foreach pin $port_clock_pins {
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
puts $clock_report [format "%-40s %6s %10s %8s %10s" "leaf net" pins mean buffers now]
set group_index 0
dict for {net pins} $groups {
  # Each group moves to the mean as it stands before the move; moving the
  # port registers lifts the mean by about a tenth of their move.
  set target [expr {$all_mean + 3.0}]
  set mean [late_mean $pins]
  set added 0
  if {$target - $mean > 8.0} {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      lassign [pin_xy $pin] x y
      set xs [expr {$xs + $x / [llength $pins]}]
      set ys [expr {$ys + $y / [llength $pins]}]
    }
    set leaf [insert_buffer -buffer_cell $eco_leaf_cell -net $net -load_pins $pins \
      -location [list $xs $ys] -buffer_name eco_port_leaf_$group_index \
      -net_name eco_port_leaf_net_$group_index]
    set added 1
    set remaining [expr {$target - [late_mean $pins]}]
    if {$remaining > 8.0} {
      lassign [delay_ahead [get_full_name $leaf] $pins $remaining eco_port_delay_$group_index] more moved
      incr added $more
    }
    incr group_index
  }
  incr clock_buffers $added
  puts $clock_report [format "%-40s %6d %10.1f %8d %10.1f" $net [llength $pins] $mean $added [late_mean $pins]]
}
set all_after [late_mean $clk_pins]
set offsets [lmap pin $port_clock_pins {expr {abs([get_property $pin arrival_max_rise] - $all_after)}}]
puts $clock_report [format "after: clk mean %.1f ps, port registers' mean %.1f ps, largest offset %.1f ps, %d clock buffers" \
  $all_after [late_mean $port_clock_pins] [tcl::mathfunc::max {*}$offsets] $clock_buffers]
close $clock_report


# --------------------------------------------------------------------------
# Clock pins
# --------------------------------------------------------------------------
# A register that the tree hangs straight on a long branch net sees the
# branch's slew, up to 195 ps on row 3's stage. Each register clock pin
# over the limit gets a leaf buffer of its own beside it.
set clock_slew_limit 50.0
set leaf_cell BUFx8_ASAP7_75t_L
set leaves 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $leaf_cell -net [get_full_name $net] -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_leaf_$leaves -net_name clock_leaf_net_$leaves
  puts [format "clock leaf %d: %s at %.1f ps" $leaves [get_full_name $pin] $slew]
  incr leaves
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The port budgets count from the mean arrival on the balanced tree, as at
# sign-off, and the wires are read once more after the constraints, since
# a load set after the parasitics is timed wrongly until they are read
# again.
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route.spef
}

set report $out_dir/reports/5_3_eco.rpt
file delete $report
report_slacks $report "routed, extracted, clock tree balanced (new nets unannotated)"
set stream [open $report a]
puts $stream [format "endpoints under the %.1f ps hold margin: %d" $hold_margin \
  [llength [hold_endpoints $hold_margin]]]
close $stream
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $report

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# The pclk chain's scan input was stitched straight to its first flop,
# after the ports had their buffers.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  set net [[sta::sta_to_db_port $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]] || [$master isBlock]} {
      continue
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  puts "port buffer $port_buffers: $name"
  incr port_buffers
}

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# With extracted wires, repeaters 165 um apart, weak cells driving the
# spine and the engines' scan outputs miss the 320 ps slew limit, while
# repair_design, which estimates the wires again, sees no miss on them.
# Each net over 90% of the limit gets repeaters at most 90 um apart,
# and one beside its driver unless that is a strong buffer.
lassign [repair_slew_nets 320.0 0.9 90.0 slew] slew_buffers slew_net_count

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
repair_design -max_wire_length 200 -slew_margin 15 -cap_margin 15
report_slacks $report "after leaf and port buffers and electrical repair (new nets unannotated)"
set stream [open $report a]
puts $stream "clock leaf buffers: $leaves"
puts $stream "port buffers: $port_buffers"
puts $stream "slew repair: $slew_buffers buffers on $slew_net_count nets"
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 10 \
  -endpoint_path_count 1 -format end >> $report

lassign [vt_swap_hold $hold_margin $setup_margin] swaps left
require_consistent_timing
set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the margin: [dict size $left]"
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"

# The delay cells go on each hold path's own branch (top_repair.tcl).
# Their pin keeps 20 ps of setup over the cell's need, for the wires that
# the new nets lack here and the route that follows: on the clean build,
# setup fell from +15.6 ps here to -23.0 ps on the routed round.
set branch_guard 20.0
lassign [hold_branch_rounds $hold_margin $branch_guard top_hold] added upstream skipped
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
  -congestion_report_file $out_dir/reports/5_2_eco_congestion.rpt

# --------------------------------------------------------------------------
# Slew on global-route parasitics
# --------------------------------------------------------------------------
# The electrical repair above saw the new cells' nets without wires: on
# the a478487 layout sign-off then read 18 pins over the 320 ps slew limit
# at SS, the worst on a new repeater (0.458 ns) and on new hold cells.
# With every net estimated from its global route, the misses are written
# to the report. A second repair_design round here stopped with RSZ-0074
# (a global route that reached one of a net's two pins, on _04548_), so
# this section only reports.
estimate_parasitics -global_routing
set stream [open $report a]
puts $stream "== slew and capacitance on global-route parasitics"
close $stream
report_check_types -max_slew -max_capacitance -violators >> $report

global_connect
require_supplies
write_db $out_dir/5_2_eco_grt.odb
