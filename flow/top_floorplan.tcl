# ==========================================================================
# top_floorplan.tcl : top outline, engines, spine rows and pins
# ==========================================================================

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $engine_dir/psp_engine.lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $engine_dir/psp_engine_slow.lib
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/top_pin_order.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set engine_master [[ord::get_db] findMaster psp_engine]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# Every signal pin sits at the foot of the spine, alternately on M5 and
# M7 and 0.192 um apart on each layer (four M5 or three M7 tracks). The
# clock pin marks the spine's axis, with the front end's pins west of it
# and the FEC decoder's east. The spine is twice as wide as the longer
# side of the row, with a margin at each end, and the same wires then
# climb it on a quarter of its M5 and M7 tracks.
set pins {}
foreach name $top_pin_order {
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
set pin_count [llength [$block getBTerms]]
if {[llength $pins] != $pin_count} {
  error "pin order covers [llength $pins] of $pin_count ports"
}

set pin_pitch  0.192
set pin_margin 2.5
set clock_index [lsearch -exact $pins clk]
set half_span [expr {max($clock_index, $pin_count - 1 - $clock_index) * $pin_pitch / 2}]

set site_width   0.054
set spine_x      $engine_width
set east_x       [expr {$site_width * ceil(($spine_x + 2 * ($half_span + $pin_margin)) / $site_width)}]
set spine_width  [expr {$east_x - $spine_x}]
set width        [expr {$east_x + $engine_width}]

# Engine origins are multiples of 0.192 um in y, which keeps the engine's
# M4 signal pins and M6 supply pins on the top's tracks. A south strip
# below the first engine row gives the port registers room beside
# the pins. No signal crosses between engine rows, so the plain channels
# only part the engines' edges.
set track_step    0.192
set strip_height  17.28
set min_channel   2.16
set row_pitch     [expr {$track_step * ceil(($engine_height + $min_channel) / $track_step)}]
set channel       [expr {$row_pitch - $engine_height}]
set engine_top    [expr {$strip_height + 3 * $row_pitch + $engine_height}]
if {$channel > 12.0} {
  error "channel of $channel um exceeds 12 um"
}

set width [format %.3f $width]

# Standard cells live only in the south strip and the spine, so the core
# is that T-shaped area and the engine columns and channels have no rows.
# The die extends four rows past the core at the south and north, so that
# the outer rails keep their vias inside the die.
set row_height  0.27
set core_margin 1.08
set core_top    [expr {$core_margin + $row_height * ceil(($engine_top - $core_margin) / $row_height)}]
set height      [format %.3f [expr {$core_top + $core_margin}]]
set core_outline [list \
  0 $core_margin  $width $core_margin  $width $strip_height  $east_x $strip_height \
  $east_x $core_top  $spine_x $core_top  $spine_x $strip_height  0 $strip_height]

initialize_floorplan \
  -die_area  "0 0  $width 0  $width $height  0 $height" \
  -core_area $core_outline \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Engines
# --------------------------------------------------------------------------
# Engine k sits in row k >> 1. Even engines stand west, mirrored (MY), and
# odd engines east (R0), so both face the spine with their pin edges and a
# pin has the same height in both.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psp_engine"} {
    lappend engines [$inst getName]
  }
}
if {[llength $engines] != 8} {
  error "expected eight psp_engine instances, found [llength $engines]"
}

foreach name [lsort -dictionary $engines] {
  if {![regexp {^u_engine(\d)$} $name -> index]} {
    error "engine instance $name is not named u_engineK"
  }
  set y [expr {$strip_height + ($index >> 1) * $row_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location "0 $y" -orientation MY
  } else {
    place_macro -macro_name $name -location "$east_x $y" -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   1.08 \
  -halo_width_y   1.08

# --------------------------------------------------------------------------
# Signal pins, south edge
# --------------------------------------------------------------------------
# Pins alternate between M5 and M7, each on its own tracks, counted out
# both ways from the clock pin at the spine's axis.
set pin_tracks {
  M5 {0.012 0.048 0.024}
  M7 {0.016 0.064 0.032}
}
set pin_length 0.240
set axis [expr {$spine_x + $spine_width / 2}]
set index 0
foreach pin $pins {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  lassign [dict get $pin_tracks $layer] offset pitch pin_width
  set target [expr {$axis + ($index - $clock_index) * $pin_pitch / 2}]
  set x [format %.3f [expr {$offset + $pitch * round(($target - $offset) / $pitch)}]]
  place_pin -pin_name $pin -layer $layer -location "$x [expr {$pin_length / 2}]" \
    -pin_size "$pin_width $pin_length" -force_to_die_boundary
  incr index
}

write_db $out_dir/2_1_floorplan.odb

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set outline [open $out_dir/reports/2_1_floorplan_outline.txt w]
puts $outline [format "%-28s %10.3f x %.3f um" "engine" $engine_width $engine_height]
puts $outline [format "%-28s %10d" "top-level signal pins" $pin_count]
puts $outline [format "%-28s %10.3f um" "pin row, longer side" $half_span]
puts $outline [format "%-28s %10.3f um" "spine width" $spine_width]
puts $outline [format "%-28s %10.3f um" "south strip" $strip_height]
puts $outline [format "%-28s %10.3f um" "engine row pitch" $row_pitch]
puts $outline [format "%-28s %10.3f um" "channel" $channel]
puts $outline [format "%-28s %10s x %s um" "outline" $width $height]
foreach name [lsort -dictionary $engines] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $outline [format "%-28s %10.3f %10.3f %s" $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $outline
