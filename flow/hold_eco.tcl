# ==========================================================================
# hold_eco.tcl : hold repair by threshold-voltage swaps, for the top's ECO
# ==========================================================================
# The procedures of the engine's ECO stage (flow/eco.tcl, which keeps its
# own copy until its stage runs again). The kit draws the Vt flavours of
# a cell with the same pins and metal, so a swap needs no routing.

# require_annotated: stop unless every driver carries parasitics.
proc require_annotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Found 0 unannotated drivers} $text] ||
      ![regexp {Found 0 partially unannotated drivers} $text]} {
    error "parasitics: [string trim $text]"
  }
}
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

# hold_endpoints: endpoints under the margin, each with its slack.
proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] \
                         [get_property $path slack]]
  }
  return $endpoints
}

# slower_master: the next slower flavour of a cell, or empty.
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set slower [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$slower]] > 0} {
        return $slower
      }
      return ""
    }
  }
  return ""
}

# worst_setup: the worst setup slack through a pin, in ps.
proc worst_setup {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# path_cells: the instances that drive the data path to the endpoint, from
# the launching flop on. Clock-network cells stay out.
proc path_cells {endpoint} {
  set cells {}
  set path [find_timing_paths -path_delay min -to [get_pins $endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# vt_swap_hold: swaps along the short paths of every endpoint under the
# hold margin, each kept only while every path through the cell keeps the
# setup margin (ps). Returns the number of swaps and a dict of the
# endpoints left under the margin with their slack.
proc vt_swap_hold {hold_margin setup_margin} {
  set swaps 0
  set left [dict create]
  foreach entry [hold_endpoints $hold_margin] {
    lassign $entry endpoint slack
    foreach inst [path_cells $endpoint] {
      set path [find_timing_paths -path_delay min -to [get_pins $endpoint]]
      if {[get_property $path slack] >= $hold_margin} {
        break
      }
      set name   [get_full_name $inst]
      set master [get_property $inst ref_name]
      set slower [slower_master $master]
      if {$slower eq ""} {
        continue
      }
      replace_cell $name $slower
      set worst 1e6
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {min($worst, [worst_setup $pin])}]
      }
      if {$worst < $setup_margin} {
        replace_cell $name $master
        continue
      }
      incr swaps
    }
    set path [find_timing_paths -path_delay min -to [get_pins $endpoint]]
    set slack [get_property $path slack]
    if {$slack < $hold_margin} {
      dict set left $endpoint $slack
    }
  }
  return [list $swaps $left]
}
