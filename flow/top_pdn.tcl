# ==========================================================================
# top_pdn.tcl : top power grid, M1 to M9
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/2_1_floorplan.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Spine and strip grid, with the mesh over the whole die
# --------------------------------------------------------------------------
# The rails and the M5 and M6 straps are the engine's own pattern. M7
# straps carry the mesh down to the spine's M6 and to every engine's M6
# supply pins. M8 and M9 carry nothing but power, in straps of the deck's
# largest width (2 um). Each rail has an M9 strap every 6 um, so every
# 16 um bump pad (top_bumps.py) lies over two or three straps of its own
# net. With 1.6 um straps every 8 um the top read 2.42% of drop against
# its 2.5% share, on an outline 3% larger than the present one.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch 6.0  -offset 2.000

# The router keeps every supply cut of the die in memory, and full
# arrays (6.9 million V1 cuts along the rails, 2.8 million from V6 to V8)
# took it past 24 GB. The rails therefore share a V1 cut every 1.08 um,
# so that no cell is more than 0.54 um of M1 from one, and each strap
# crossing above M6 gets a small array.
add_pdn_connect -grid top -layers {M1 M2} -cut_pitch 1.08
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs the cuts of V6 and V7 34 nm apart, under the deck's 45 nm,
# and its dense V8 arrays fail the wire check of the GDS, so every via
# array above M6 gets a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078 -max_rows 4 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# --------------------------------------------------------------------------
# Engines
# --------------------------------------------------------------------------
# Each engine's supply pins are its M6 straps. The M7 straps of the mesh
# cross them and drop four V6 cuts at every crossing.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells psp_engine \
  -halo {0 0 0 0}

add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078 -max_rows 2 -max_columns 2

pdngen

# --------------------------------------------------------------------------
# Engine columns keep the top's grid below M7
# --------------------------------------------------------------------------
# The engines' abstract obstructs M1 to M6 nearly to its outline, and the
# 2.256 um channels between engine rows hold no rows. pdngen nevertheless
# leaves core straps on M5 and M6 in those channels, running into the
# engines on both sides (M6 straps 1.6 um inside an engine's edge, M5
# stubs joining them), which shorted against the engines' M6 obstructions
# at sign-off. The top's grid below M7 serves only the spine and the south
# strip, so every top supply shape on M1 to M6 inside an engine column
# (the engines' x range, from the lowest engine edge to the die's top) is
# cut away here, and each V6 cut on a strap that was cut away goes with
# it. The V6 cuts of the engines' own grid land on the engines' M6 pins
# and stay. TOP_PDN_TRIM=0 leaves the shapes in, so that the check below
# can be seen to fail.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psp_engine"} { lappend engines $inst }
}
if {[llength $engines] != 8} {
  error "expected eight psp_engine instances, found [llength $engines]"
}

# One column per distinct x range of the engines.
set columns {}
foreach inst $engines {
  set b [$inst getBBox]
  set key "[$b xMin] [$b xMax]"
  if {![dict exists $columns $key] || [$b yMin] < [dict get $columns $key]} {
    dict set columns $key [$b yMin]
  }
}
set column_rects {}
dict for {key ylow} $columns {
  lassign $key xl xh
  lappend column_rects [list $xl $ylow $xh [$die yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# subtract: the parts of rectangle a outside rectangle b, as rectangles.
proc subtract {a b} {
  if {![overlaps $a $b]} { return [list $a] }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set pieces {}
  if {$ay0 < $by0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$ay1 > $by1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set my0 [expr {max($ay0, $by0)}]
  set my1 [expr {min($ay1, $by1)}]
  if {$ax0 < $bx0} { lappend pieces [list $ax0 $my0 $bx0 $my1] }
  if {$ax1 > $bx1} { lappend pieces [list $bx1 $my0 $ax1 $my1] }
  return $pieces
}

proc box_rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc via_of {box} {
  expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}
}
proc routing_level {layer} { $layer getRoutingLevel }

# in_columns: whether rectangle r overlaps an engine column.
proc in_columns {r} {
  foreach c $::column_rects { if {[overlaps $r $c]} { return 1 } }
  return 0
}

proc trim_engine_columns {} {
  set removed_m6 {}
  set cut_wires 0
  set cut_vias 0
  foreach name {VDD VSS} {
    set net [$::block findNet $name]
    foreach swire [$net getSWires] {
      set wires {}
      set vias {}
      foreach box [$swire getWires] {
        if {![in_columns [box_rect $box]]} { continue }
        if {[$box isVia]} { lappend vias $box } else { lappend wires $box }
      }
      foreach box $wires {
        set layer [$box getTechLayer]
        if {[routing_level $layer] > 6} { continue }
        set pieces [list [box_rect $box]]
        foreach c $::column_rects {
          set next {}
          foreach p $pieces { lappend next {*}[subtract $p $c] }
          set pieces $next
        }
        if {[$layer getName] eq "M6"} { lappend removed_m6 [box_rect $box] }
        set type [$box getWireShapeType]
        foreach p $pieces {
          lassign $p x0 y0 x1 y1
          if {$x1 > $x0 && $y1 > $y0} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
          }
        }
        odb::dbSBox_destroy $box
        incr cut_wires
      }
      foreach box $vias {
        set bottom [[via_of $box] getBottomLayer]
        set level [routing_level $bottom]
        set drop 0
        if {$level <= 5} {
          set drop 1
        } elseif {$level == 6} {
          foreach r $removed_m6 {
            if {[overlaps [box_rect $box] $r]} { set drop 1; break }
          }
        }
        if {$drop} { odb::dbSBox_destroy $box; incr cut_vias }
      }
    }
  }
  # pdngen gave each strap that reaches the die's edge a pin shape
  # there; the shapes of the straps cut back go with them.
  foreach name {VDD VSS} {
    foreach bterm [[$::block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[routing_level [$box getTechLayer]] <= 6 && [in_columns [box_rect $box]]} {
            odb::dbBox_destroy $box
            incr cut_vias
          }
        }
      }
    }
  }
  return [list $cut_wires $cut_vias]
}

if {![info exists ::env(TOP_PDN_TRIM)] || $::env(TOP_PDN_TRIM) ne "0"} {
  lassign [trim_engine_columns] cut_wires cut_vias
  puts "engine columns: $cut_wires supply wires cut back, $cut_vias vias and edge pins removed"
}

# The check: inside an engine column, no top supply wire on M1 to M6 and
# no via below V6 may remain, and every V6 cut must land on one of the
# engine's own M6 supply pins.
set pin_rects {}
foreach inst $engines {
  set b [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { error "[$inst getName]: orientation $orient not handled" }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach g [$mpin getGeometry] {
        if {[[$g getTechLayer] getName] ne "M6"} { continue }
        if {$orient eq "R0"} {
          set x0 [expr {[$b xMin] + [$g xMin]}]; set x1 [expr {[$b xMin] + [$g xMax]}]
        } else {
          set x0 [expr {[$b xMax] - [$g xMax]}]; set x1 [expr {[$b xMax] - [$g xMin]}]
        }
        lappend pin_rects [list $x0 [expr {[$b yMin] + [$g yMin]}] $x1 [expr {[$b yMin] + [$g yMax]}]]
      }
    }
  }
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}
}
set bad {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set r [box_rect $box]
      if {![in_columns $r]} { continue }
      if {[$box isVia]} {
        set level [routing_level [[via_of $box] getBottomLayer]]
        if {$level > 6} { continue }
        if {$level == 6} {
          set landed 0
          foreach p $pin_rects {
            if {[overlaps $r $p]} {
              # The cut's M6 enclosure must lie on the pin along y.
              if {[lindex $r 1] >= [lindex $p 1] && [lindex $r 3] <= [lindex $p 3]} { set landed 1; break }
            }
          }
          if {$landed} { continue }
        }
        lappend bad [list $name [[via_of $box] getName] {*}$r]
      } elseif {[routing_level [$box getTechLayer]] <= 6} {
        lappend bad [list $name [[$box getTechLayer] getName] {*}$r]
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set r [box_rect $box]
        if {[routing_level [$box getTechLayer]] <= 6 && [in_columns $r]} {
          lappend bad [list $name "pin:[[$box getTechLayer] getName]" {*}$r]
        }
      }
    }
  }
}
set report [open $out_dir/reports/2_2_pdn_engine_columns.txt w]
puts $report "engine columns (um):"
foreach c $column_rects {
  puts $report [format "  %.3f %.3f %.3f %.3f" {*}[lmap v $c {expr {$v / double($dbu)}}]]
}
puts $report "top supply shapes below M7 inside them, other than V6 cuts on engine M6 pins: [llength $bad]"
foreach item [lrange $bad 0 49] {
  lassign $item net shape x0 y0 x1 y1
  puts $report [format "  %s %s %.3f %.3f %.3f %.3f" $net $shape \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $report
if {[llength $bad] > 0} {
  error "[llength $bad] top supply shapes below M7 lie inside engine columns (reports/2_2_pdn_engine_columns.txt)"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_2_pdn.odb
