# ==========================================================================
# top_repair.tcl : hold delay cells on a path's own branch, setup swaps
# ==========================================================================
# Sourced after hold_eco.tcl by the top's ECO stages.
#
# On the clean build's top (commit 99b3dbd) the first ECO round put its
# hold delay cells ahead of the failing register pins. At the skid buffer
# and the collector that pin is shared: the hold path (in_data, or the
# collector's FIFO words) and the setup path (in_valid or out_ready, each
# through a fanout tree of 42 to 86 loads) meet in the load-enable mux one
# cell before the flop. The cells then sat on the setup path as well, 117
# ps of them on in_valid, and sign-off's setup at SS read -30.3 ps there.
# Here each delay cell goes on the earliest pin of the hold path whose
# setup slack can carry it, which is on the hold path's own branch
# wherever the branches part before the flop.

# faster_master: the next faster flavour of a cell, or empty.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$faster]] > 0} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# hold_branch_choice: where a delay cell for an endpoint goes and which
# one. The candidates are the input pins of the endpoint's worst hold
# path, from the startpoint on, the endpoint last. The earliest pin whose
# setup slack carries the smallest cell that covers the deficit, with the
# guard (ps) on top, takes it; failing that, the candidate with the most
# setup slack takes the largest cell that its slack allows. Returns pin,
# cell and the pin's setup slack; the cell is empty when none fits.
proc hold_branch_choice {endpoint deficit guard} {
  set path [worst_hold_path $endpoint]
  set start [get_full_name [get_property $path startpoint]]
  set candidates {}
  set started 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$started} {
      set started [expr {[get_full_name $pin] eq $start}]
      continue
    }
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend candidates $pin
  }
  if {[llength $candidates] == 0} {
    return [list "" "" 0.0]
  }
  set need ""
  foreach {cell fast_ps setup_need} $::hold_delay_cells {
    set need $setup_need
    if {$fast_ps >= $deficit} {
      break
    }
  }
  set best ""
  set best_slack -1e9
  foreach pin $candidates {
    set slack [worst_setup $pin]
    if {$slack >= $need + $guard} {
      return [list $pin [hold_choose_cell $deficit [expr {$slack - $guard}]] $slack]
    }
    if {$slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  return [list $best [hold_choose_cell $deficit [expr {$best_slack - $guard}]] $best_slack]
}

# hold_branch_rounds: rounds of delay cells for the endpoints under the
# hold margin (ps), each placed by hold_branch_choice. An endpoint that an
# earlier cell of the round mended on a shared branch gets none. The new
# nets stay unannotated, which counts them with no wire. Returns the
# number of cells, the number placed ahead of the endpoint's own pin, and
# a dict of the endpoints left for want of setup slack.
proc hold_branch_rounds {margin guard prefix} {
  set cells {}
  foreach {cell fast_ps setup_need} $::hold_delay_cells {
    lappend cells $cell
  }
  unset_dont_use [get_lib_cells $cells]
  set added 0
  set upstream 0
  set skipped [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set inserted 0
    set endpoints [hold_endpoints $margin]
    foreach entry $endpoints {
      set name [lindex $entry 0]
      if {[dict exists $skipped $name]} {
        continue
      }
      set slack [get_property [worst_hold_path $name] slack]
      if {$slack >= $margin} {
        continue
      }
      lassign [hold_branch_choice $name [expr {$margin - $slack}] $guard] pin cell setup
      if {$cell eq ""} {
        dict set skipped $name [format "hold %.1f ps, setup %.1f ps" $slack $setup]
        continue
      }
      if {[get_full_name $pin] ne $name} {
        incr upstream
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      sta::worst_slack_cmd max
      sta::worst_slack_cmd min
      incr added
      incr inserted
    }
    puts "hold round $round: $inserted delay cells for [llength $endpoints] endpoints"
    if {$inserted == 0} {
      break
    }
  }
  set_dont_use [get_lib_cells $cells]
  return [list $added $upstream $skipped]
}

# setup_path_cells: the cells that drive the endpoint's worst setup path,
# from the startpoint on.
proc setup_path_cells {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint]] 0]
  set start [get_full_name [get_property $path startpoint]]
  set cells {}
  set started 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$started} {
      set started [expr {[get_full_name $pin] eq $start}]
    }
    if {!$started || [get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# endpoint_setup: the worst setup slack of an endpoint, in ps.
proc endpoint_setup {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint]] 0]
  return [get_property $path slack]
}

# vt_swap_setup: along the worst setup path of each endpoint under the
# target (ps), each cell swaps to its next faster flavour. A swap stays
# only if the endpoint's slack rises, every hold path through the cell
# keeps the hold margin (ps), and the design's worst hold slack keeps the
# margin or does not fall. Returns the number of swaps and a dict of the
# endpoints left under the target with their slack.
proc vt_swap_setup {target hold_margin} {
  set swaps 0
  set left [dict create]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint $endpoints {
    foreach pass {0 1} {
      foreach inst [setup_path_cells $endpoint] {
        set before [endpoint_setup $endpoint]
        if {$before >= $target} {
          break
        }
        set name   [get_full_name $inst]
        set master [get_property $inst ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
        replace_master $name $faster
        set hold 1e6
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
          set pin_hold [get_property $pin slack_min]
          if {$pin_hold ne "" && $pin_hold ne "INF"} {
            set hold [expr {min($hold, $pin_hold)}]
          }
        }
        set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {[endpoint_setup $endpoint] <= $before + 0.05 || $hold < $hold_margin ||
            ($hold_after < $hold_margin && $hold_after < $hold_before - 0.01)} {
          replace_master $name $master
          continue
        }
        incr swaps
      }
    }
    set slack [endpoint_setup $endpoint]
    if {$slack < $target} {
      dict set left $endpoint $slack
    }
  }
  return [list $swaps $left]
}
