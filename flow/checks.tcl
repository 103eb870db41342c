# ==========================================================================
# checks.tcl : stop a stage on constraint, macro, supply or slew faults
# ==========================================================================

# read_sdc prints nothing for a clean file, so any message it gives, such
# as a name that matches nothing, stops the stage.
proc read_sdc_strict {file} {
  sta::redirect_string_begin
  read_sdc $file
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "constraints $file: [lindex [split [string trim $text] \n] 0]"
  }
}

proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "check_setup: [lindex [split [string trim $text] \n] 0]"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set die   [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc require_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# require_slew_limits: stop when a pin's slew in the scene is over its
# limit (320 ps at SS, the kit's and sign-off's limit).
proc require_slew_limits {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $scene -violators
  set text [sta::redirect_string_end]
  set violators [regexp -all -inline -line {^\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text]
  if {[llength $violators] > 0} {
    puts -nonewline $text
    set first [regsub -all {\s+} [lindex $violators 0] " "]
    error "slew in $scene: [llength $violators] pins over the limit, first $first"
  }
}
