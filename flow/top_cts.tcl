# ==========================================================================
# top_cts.tcl : top clock trees, static test nets and repair
# ==========================================================================

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/3_place.odb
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
read_sdc_strict $::env(SDC)
source $platform_dir/setRC.tcl

set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# The platform estimates clock wires at 51 ohm/um. The trunk and the
# trees are routed on M5 and above at about a third of that.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tree_cell  BUFx12f_ASAP7_75t_L
set leaf_cell  BUFx8_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L

# The tree builder skips a net that a cell of its own buffer list drives,
# so the trunk and the taps use a cell outside that list.
set tap_cell   BUFx16f_ASAP7_75t_L

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc output_net {buffer} {
  return [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}

proc input_pin {buffer} {
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

# add_buffer: cell, net name, load pins, location, name. The new buffer
# takes the loads off the net.
proc add_buffer {cell net loads location name} {
  return [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location $location -buffer_name $name -net_name $name]
}

# Clusters split at the median across their longer side, until each
# holds at most size pins.
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [bisect [lrange $sorted $half end] $size]]
}

# fanout_tree: net name, load pins, leaf size, fanout, name. Leaves of at
# most leaf size pins, then levels of at most fanout buffers, each buffer
# at the centre of its cluster.
proc fanout_tree {net loads leaf_size fanout name} {
  set items [lmap pin $loads {concat [pin_location $pin] [list $pin]}]
  set size  $leaf_size
  set cell  $::leaf_cell
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set next {}
    set index 0
    foreach cluster [bisect $items $size] {
      set pins [lmap item $cluster {lindex $item 2}]
      set location [centroid $pins]
      set buffer [add_buffer $cell $net $pins $location ${name}_${level}_$index]
      lappend next [concat $location [list [input_pin $buffer]]]
      incr index
      incr count
    }
    set items $next
    set size  $fanout
    set cell  $::tree_cell
    incr level
  }
  return $count
}

# trunk: net name, stops from the foot up as {y loads}, x, name. A chain of
# buffers on one vertical line, built from the top stop down, each
# driving its own stop's loads and the next buffer up.
proc trunk {net stops x name} {
  set upper ""
  set index [llength $stops]
  foreach stop [lreverse $stops] {
    incr index -1
    lassign $stop y loads
    if {$upper ne ""} {
      lappend loads [input_pin $upper]
    }
    set upper [add_buffer $::tap_cell $net $loads [list $x $y] ${name}_$index]
  }
  return $upper
}

# Buffers that follow the driver of a net, and the pins that they reach.
proc buffered_loads {net buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      buffered_loads [[$inst findITerm Y] getNet] buffers loads
    } else {
      lappend loads $iterm
    }
  }
}

# --------------------------------------------------------------------------
# Spine geometry
# --------------------------------------------------------------------------
set engines [lsort -dictionary [lmap cell [get_cells u_engine*] {get_full_name $cell}]]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach name $engines {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] == 0} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set axis [expr {($west_edge + $east_edge) / 2.0 / $dbu}]
set foot [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.5}]

set row_count [expr {[llength $engines] / 2}]
set row_pins {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend row_pins [get_pins [list u_engine[expr {2 * $row}]/clk u_engine[expr {2 * $row + 1}]/clk]]
}

# Two trunk stops per row: one at the row's mid height, between the row
# below and the clock pins, and one at the clock pins, where the row's
# taps hang. A stop every 100 um keeps each hop's wire delay near 20 ps.
proc row_stops {pins_per_row taps_per_row} {
  set stops {}
  set below $::foot
  foreach pins $pins_per_row taps $taps_per_row {
    set y [lindex [centroid $pins] 1]
    lappend stops [list [expr {($below + $y) / 2}] {}]
    lappend stops [list $y $taps]
    set below $y
  }
  return $stops
}

# --------------------------------------------------------------------------
# Static test nets
# --------------------------------------------------------------------------
# test_mode and scan_en are static within every mode. Placement repair
# strings each as chains of buffers (up to 28 and 3.2 ns to the far
# engines when they were timed at the functional period), so each is
# rebuilt from its port buffer: a trunk up the spine to the engines'
# pins, and a bisection tree over the spine's scan enables.
set static_report {}
foreach port {test_mode scan_en} {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "$port has no port buffer"
  }
  set buffers {}
  set loads {}
  buffered_loads [[$port_buffer findITerm Y] getNet] buffers loads
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set net_name [[[$port_buffer findITerm Y] getNet] getName]

  set engine_loads {}
  set cell_loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend engine_loads $pin
    } else {
      lappend cell_loads $pin
    }
  }
  if {[llength $engine_loads] != [llength $engines]} {
    error "$port reaches [llength $engine_loads] engines, not [llength $engines]"
  }

  set engine_rows {}
  for {set row 0} {$row < $row_count} {incr row} {
    set pair {}
    foreach pin $engine_loads {
      if {[regexp "^u_engine([expr {2 * $row}]|[expr {2 * $row + 1}])/" [get_full_name $pin]]} {
        lappend pair $pin
      }
    }
    lappend engine_rows $pair
  }
  trunk $net_name [row_stops $engine_rows $engine_rows] $axis ${port}_trunk

  set tree_buffers 0
  if {[llength $cell_loads] > 0} {
    set tree_buffers [fanout_tree $net_name $cell_loads 24 8 ${port}_tree]
  }
  lappend static_report [format "%-10s %6d buffers removed %6d cell pins %4d tree buffers" \
    $port [llength $buffers] [llength $cell_loads] $tree_buffers]
}

# --------------------------------------------------------------------------
# clk trunk and taps
# --------------------------------------------------------------------------
# The trunk climbs the spine's axis from the foot. Each row has a tap for
# its two engines' clock pins and a tap for its row stage registers,
# which the tree builder expands. The rest of the spine, almost all in the
# south strip, hangs on a tap at the foot, with the MBIST clock gate on a
# tap of its own, so that its gated branch can be balanced by delay.
set stage_pins {}
for {set row 0} {$row < $row_count} {incr row} {
  lappend stage_pins {}
}
set spine_pins {}
set gate_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match ICG* $master]} {
    lappend gate_pins $pin
  } elseif {[regexp {^\\?g_row\\?\[(\d+)} [$inst getName] -> row]} {
    lset stage_pins $row [concat [lindex $stage_pins $row] [list $pin]]
  } else {
    lappend spine_pins $pin
  }
}
if {[llength $gate_pins] != 1} {
  error "expected one clock gate on clk, found [llength $gate_pins]"
}

set engine_taps {}
set stage_taps  {}
set row_taps    {}
for {set row 0} {$row < $row_count} {incr row} {
  set pins [lindex $row_pins $row]
  lassign [centroid $pins] x y
  set engine_tap [add_buffer $tap_cell clk $pins [list $axis $y] clk_engines_$row]
  set stage_tap  [add_buffer $tap_cell clk [lindex $stage_pins $row] \
    [centroid [lindex $stage_pins $row]] clk_stage_$row]
  lappend engine_taps $engine_tap
  lappend stage_taps  $stage_tap
  lappend row_taps [list [input_pin $engine_tap] [input_pin $stage_tap]]
}
set spine_tap [add_buffer $tap_cell clk $spine_pins [centroid $spine_pins] clk_spine]
set gate_tap  [add_buffer $tap_cell clk $gate_pins [centroid $gate_pins] clk_gate]
set south_tap [add_buffer $tap_cell clk [list [input_pin $spine_tap] [input_pin $gate_tap]] \
  [list $axis [expr {$foot + 2.0}]] clk_south]
set trunk_root [trunk clk [row_stops $row_pins $row_taps] $axis clk_trunk]
add_buffer $tap_cell clk [list [input_pin $trunk_root] [input_pin $south_tap]] \
  [list $axis $foot] clk_root

# --------------------------------------------------------------------------
# Trees below the taps
# --------------------------------------------------------------------------
set gated_net [[[[sta::sta_to_db_pin [lindex $gate_pins 0]] getInst] findITerm GCLK] getNet]
set tree_nets [list [[output_net $spine_tap] getName] [$gated_net getName] pclk]
foreach tap $stage_taps {
  lappend tree_nets [[output_net $tap] getName]
}

clock_tree_synthesis \
  -clk_nets  $tree_nets \
  -root_buf  $tree_cell \
  -buf_list  [list BUFx4_ASAP7_75t_L $leaf_cell $tree_cell] \
  -sink_clustering_enable \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Branch delays
# --------------------------------------------------------------------------
# The engine's port budgets count from the mean clock arrival at its
# registers. Its view gives only the earliest and the latest arrival
# (the clock tree path arcs of its clk pin), so the mean is taken as
# their midpoint. A view of the engine before its tree has an ideal
# clock, with 0 as the earliest arrival, and then the mean is 0 as well.
proc engine_arrival {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> arrival($side)]} {
      error "$lib_file has no ${side}_clock_tree_path arc"
    }
  }
  if {$arrival(min) == 0.0} {
    return 0.0
  }
  return [expr {($arrival(min) + $arrival(max)) / 2}]
}
set engine_slow [engine_arrival $engine_dir/psp_engine_slow.lib]
set engine_fast [engine_arrival $engine_dir/psp_engine_fast.lib]

# Mean rising arrival over a set of clock pins, latest (slow corner) or
# earliest (fast corner).
proc mean_arrival {pins {side max}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# delay_tap: tap buffer, clock pins behind it, delay. Buffers go in
# ahead of the tap, so that the tap keeps driving its own loads, until the
# pins' mean arrival has moved to within half a buffer of the delay.
proc delay_tap {tap pins delay} {
  set start [mean_arrival $pins]
  set step  0.0
  set count 0
  set name  [get_full_name $tap]_delay
  while {$delay - ([mean_arrival $pins] - $start) > $step / 2} {
    if {$count == 60} {
      error "$name: 60 buffers moved its pins by less than $delay ps"
    }
    set before [mean_arrival $pins]
    set input  [input_pin $tap]
    insert_buffer -buffer_cell $::delay_cell -load_pins $input \
      -location [pin_location $input] -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set step [expr {[mean_arrival $pins] - $before}]
    incr count
  }
  puts [format "%s: %d buffers, %.1f of %.1f ps" $name $count \
    [expr {[mean_arrival $pins] - $start}] $delay]
  return $count
}

# The earlier of two branches is delayed, so that the later one's arrival
# plus offset is met. Returns the buffers added to each.
proc balance {early_tap early_pins late_tap late_pins offset} {
  set gap [expr {[mean_arrival $late_pins] + $offset - [mean_arrival $early_pins]}]
  if {$gap >= 0} {
    return [list [delay_tap $early_tap $early_pins $gap] 0]
  }
  return [list 0 [delay_tap $late_tap $late_pins [expr {-$gap}]]]
}

# Each row's stage registers take the clock at the engine pins' arrival
# plus the engine's mean register arrival (design review R7), so that
# the boundary is timed as the engine's port budgets assume. Whichever
# side is early gets the delay.
set delay_report {}
for {set row 0} {$row < $row_count} {incr row} {
  set pins [lindex $row_pins $row]
  lassign [balance [lindex $stage_taps $row] [lindex $stage_pins $row] \
                   [lindex $engine_taps $row] $pins $engine_slow] stage_added engine_added
  lappend delay_report [list row$row $stage_added $engine_added]
}

# The MBIST gate's branch is balanced against the rest of the spine, and
# the south strip as a whole joins the first row's stage, which it feeds
# and drains every cycle.
set gated_pins [get_pins -of_objects [get_nets [$gated_net getName]] -filter "direction == input"]
lassign [balance $gate_tap $gated_pins $spine_tap $spine_pins 0.0] gate_added spine_added
lappend delay_report [list gate $gate_added $spine_added]
set south_pins [concat $spine_pins $gated_pins]
set gap [expr {[mean_arrival [lindex $stage_pins 0]] - [mean_arrival $south_pins]}]
set south_added 0
if {$gap > 0} {
  set south_added [delay_tap $south_tap $south_pins $gap]
}
lappend delay_report [list south $south_added 0]

detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port budgets from the built tree
# --------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers,
# which the constraints can give only once the tree and its wires exist.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

set tree_report $out_dir/reports/4_cts_tree.rpt
report_clock_skew -setup -scenes slow > $tree_report
report_clock_skew -hold -scenes fast >> $tree_report
report_clock_latency -scenes slow >> $tree_report
report_clock_latency -scenes fast >> $tree_report
report_worst_slack -max >> $tree_report
report_worst_slack -min >> $tree_report

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Hold repair may use the kit's delay cells, which the repair list bars
# elsewhere. The 10 ps margin covers the hold that flat timing loses
# against the engine's view.
repair_design -max_wire_length 200
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}]

detailed_placement
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -placement

write_db $out_dir/4_cts.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set timing_report $out_dir/reports/4_cts_timing.rpt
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

# Arrival of each branch, mean and spread of its pins, latest at the
# slow corner and earliest at the fast one.
set groups [list south $south_pins]
for {set row 0} {$row < $row_count} {incr row} {
  lappend groups engines_$row [lindex $row_pins $row] stage_$row [lindex $stage_pins $row]
}
lappend groups pclk [all_registers -clock pclk -clock_pins]

set stream [open $out_dir/reports/4_cts_clock.txt w]
puts $stream [format "%-12s %6s %10s %10s %10s %10s" branch pins "slow mean" "slow span" \
  "fast mean" "fast span"]
foreach {name pins} $groups {
  set figures {}
  foreach side {max min} {
    set times [lsort -real [lmap pin $pins {get_property $pin arrival_${side}_rise}]]
    lappend figures [mean_arrival $pins $side] [expr {[lindex $times end] - [lindex $times 0]}]
  }
  puts $stream [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f" $name [llength $pins] {*}$figures]
}
puts $stream ""
puts $stream [format "%-32s %8.1f ps" "engine mean arrival, slow" $engine_slow]
puts $stream [format "%-32s %8.1f ps" "engine mean arrival, fast" $engine_fast]
puts $stream ""
puts $stream [format "%-12s %14s %14s" branch "buffers early" "buffers late"]
foreach entry $delay_report {
  puts $stream [format "%-12s %14d %14d" {*}$entry]
}
puts $stream ""
puts $stream [join $static_report \n]
close $stream
