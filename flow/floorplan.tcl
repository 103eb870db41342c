# ==========================================================================
# floorplan.tcl : engine outline, SRAMs, rows, taps and pins
# ==========================================================================

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline from the netlist
# --------------------------------------------------------------------------
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_cell [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $scan_cell - $area}]
  }
}

# The clock tree, port buffers, repair and taps grew the routed engine's
# cells by 10.2% over the scan netlist (9,033 to 9,952 um2), so the core is
# sized for that growth. At 54.0% the die came to 32,649 um2, over its goal
# of 32,600, because the collar's kept test-mux cells add 35 um2 to the
# netlist that set the goal, so the core is sized for 54.2%.
set growth      1.102
set target_util 0.542
set aspect      1.2
set final_cells [expr {($cell_area + $scan_area) * $growth}]
set core_area   [expr {($final_cells + $macro_area) / $target_util}]

# The die width follows from the aspect and the core area with the margins
# around the core. The core is a whole number of rows high and of sites
# wide. The side margins hold the pins and keep the cells' M1 grid on the
# tracks, and the south margin keeps an SRAM flush with the core's south
# edge on the M4 tracks.
set row_height    0.27
set site_width    0.054
set margin_x      1.08
set margin_y      2.16
set linear      [expr {2 * $margin_y + 2 * $margin_x * $aspect}]
set constant    [expr {4 * $margin_x * $margin_y - $core_area}]
set die_estimate [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_height [expr {$row_height * round(($aspect * $die_estimate - 2 * $margin_y) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]

set core_box [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
initialize_floorplan \
  -die_area  [format "0 0 %.3f %.3f" $die_width $die_height] \
  -core_area $core_box \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $out_dir/reports/2_1_floorplan_outline.txt w]
puts $outline [format "%-28s %10.1f um2" "cell area, synthesis" $cell_area]
puts $outline [format "%-28s %10.1f um2" "scan flop growth" $scan_area]
puts $outline [format "%-28s %10.1f um2" "cell area, expected final" $final_cells]
puts $outline [format "%-28s %10.1f um2" "SRAM area" $macro_area]
puts $outline [format "%-28s %10.1f um2" "core area, target" $core_area]
puts $outline [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $outline [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $outline [format "%-28s %10.4f" "aspect, die height / width" [expr {$die_height / $die_width}]]
puts $outline [format "%-28s %10.1f %%" "utilization, expected final" \
  [expr {100.0 * ($final_cells + $macro_area) / ($core_width * $core_height)}]]
close $outline

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------
# East engine, R0: the pins of every macro face west, towards the spine.
# The trellis row runs west from the north-east corner and the two 256x64
# macros stand west from the south-east corner. Each macro has a logic
# channel of rows in front of its pins, between the halos.
set halo    1.0
set channel 14.58

proc insts_of_master {block master_name} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts [$inst getName]
    }
  }
  return [lsort -dictionary $insts]
}

set trellis_rams [insts_of_master $block fakeram_256x128]
set small_rams   [insts_of_master $block fakeram_256x64]
if {[llength $trellis_rams] != 4 || [llength $small_rams] != 2} {
  error "expected four fakeram_256x128 and two fakeram_256x64, found $trellis_rams $small_rams"
}
set queue_ram   [lsearch -inline -glob $small_rams *u_queue*]
set reorder_ram [lsearch -inline -glob $small_rams *u_reorder*]
if {$queue_ram eq "" || $reorder_ram eq ""} {
  error "u_queue or u_reorder not found among $small_rams"
}

set ram_width  16.72
set ram_pitch  [expr {$ram_width + 2 * $halo + $channel}]
set east_x     [format %.3f [expr {$margin_x + $core_width - $ram_width}]]
set west_x     [format %.3f [expr {$east_x - $ram_pitch}]]
set south_y    [format %.3f $margin_y]
# The north macros sit below the core's north edge on the nearest M4 track
# step, since the core height is set in rows.
set m4_pitch   0.048
set north_y    [format %.3f [expr {$m4_pitch * floor(($margin_y + $core_height - 84.0) / $m4_pitch + 1e-6)}]]

set column 0
foreach name $trellis_rams {
  set x [format %.3f [expr {$east_x - $column * $ram_pitch}]]
  place_macro -macro_name $name -location "$x $north_y" -orientation R0 -exact
  incr column
}

place_macro -macro_name $queue_ram -location "$east_x $south_y" -orientation R0 -exact
place_macro -macro_name $reorder_ram -location "$west_x $south_y" -orientation R0 -exact

# The halo is kept in the database, beside the rows cut around it below.
set halo_dbu [expr {round($halo * $dbu)}]
foreach name [concat $trellis_rams $queue_ram $reorder_ram] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------
# TAPCELL serves as the endcap too, so every row segment, channels
# included, holds a tap at each end.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# --------------------------------------------------------------------------
# Signal pins, west edge
# --------------------------------------------------------------------------
source flow/pin_order.tcl

set pins {}
foreach name $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    set plain [string map {\\ ""} $pin]
    if {$plain eq $name} {
      lappend bits [list -1 $pin]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $plain -> base bit] && $base eq $name} {
      lappend bits [list $bit $pin]
    }
  }
  if {$bits eq ""} {
    error "pin order names $name, which the netlist lacks"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "pin order covers [llength $pins] of [llength [$block getBTerms]] ports"
}

# Pins sit on M4 tracks, spread evenly with 5 um kept free at each corner.
set track_pitch  0.048
set track_offset 0.012
set pin_margin   5.0
set span   [expr {$die_height - 2 * $pin_margin}]
set tracks [expr {int($span / $track_pitch / ([llength $pins] - 1))}]
set index 0
foreach pin $pins {
  set track [expr {round(($pin_margin - $track_offset) / $track_pitch) + $index * $tracks}]
  set y [format %.3f [expr {$track_offset + $track * $track_pitch}]]
  place_pin -pin_name $pin -layer M4 -location "0.120 $y" -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}

write_db $out_dir/2_1_floorplan.odb
