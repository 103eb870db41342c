# ==========================================================================
# clock_report.tcl : clock arrival and skew at the port registers
# ==========================================================================

set ::flat_load_only 1
source flow/flat_timing.tcl

if {$clocks ne "propagated"} {
  error "CLOCKS: the clock report needs propagated clocks, not $clocks"
}
set level [expr {[llength $engines] ? "top" : "engine"}]

# --------------------------------------------------------------------------
# Registers and their arrivals
# --------------------------------------------------------------------------
# data_pins: pins, exempt names. Clocks and the static test inputs have
# no port register, and the top's resets enter their synchronizers
# asynchronously. The scan ports keep budgets in func and mbist, so the
# chain heads and ends count as port registers, as sign-off counts them.
set exempt     {clk pclk test_mode scan_en}
set top_exempt [concat $exempt rst_n presetn]

proc data_pins {pins exempt} {
  set found {}
  foreach pin $pins {
    set name [lindex [split [get_full_name $pin] /] end]
    set data 1
    foreach pattern $exempt {
      if {[string match $pattern $name]} {
        set data 0
      }
    }
    if {$data} {
      lappend found $pin
    }
  }
  return $found
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# arrivals: clock. The arrival of each register's rising edge, midway
# between early and late, by instance. SRAMs are left out, as clock
# gates already are.
proc arrivals {clock} {
  set macros {}
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    dict set macros [get_full_name $macro] 1
  }
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [instance_of $pin]
    if {[dict exists $macros $instance]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
      error "$clock: no rising arrival at [get_full_name $pin]"
    }
    dict set found $instance [expr {($early + $late) / 2.0}]
  }
  if {![dict size $found]} {
    error "$clock: reaches no register"
  }
  return $found
}

# registers_at: arrivals, data inputs, data outputs, instance pattern. The
# registers that match the pattern and have a combinational path from an
# input or to an output.
proc registers_at {arrivals inputs outputs pattern} {
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]
  }
  set found {}
  foreach pin $pins {
    set instance [instance_of $pin]
    if {[string match $pattern $instance] && [dict exists $arrivals $instance]} {
      dict set found $instance [dict get $arrivals $instance]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
set rule  [string repeat - 104]
set table ""

# group: title, arrivals by instance, reference mean or "", limit. Appends
# a line and returns the group's mean.
proc group {title registers reference limit} {
  if {![dict size $registers]} {
    error "$title: no register found"
  }
  set values [dict values $registers]
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]
  set center [mean $values]
  if {$reference eq ""} {
    set columns [list - - -]
  } else {
    set offset  [expr {max(abs($high - $reference), abs($low - $reference))}]
    set columns [list [format %.1f $reference] [format %.1f $offset] [expr {$offset <= $limit ? "yes" : "no"}]]
  }
  append ::table [format "%-30s %9d %9.1f %9.1f %9.1f %9.1f %10s %10s %7s\n" \
    $title [llength $values] $center $low $high [expr {$high - $low}] {*}$columns]
  return $center
}

# The SDC helper that places the port delays must find the same mean,
# since both leave out clock gates and SRAMs.
proc require_helper_mean {clock center} {
  set helper [mean_clock_arrival $clock]
  if {abs($helper - $center) > 0.5} {
    error "$clock: mean arrival [format %.1f $center] ps, the SDC helper's [format %.1f $helper] ps"
  }
}

proc clock_heading {clock} {
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {max(0.05 * $period, 30.0)}]
  append ::table "\n$clock, period [format %.1f $period] ps, limit [format %.1f $limit] ps from the reference\n"
  append ::table [format "%-30s %9s %9s %9s %9s %9s %10s %10s %7s\n" \
    Group Registers Mean Min Max Skew Reference Offset Within]
  append ::table "$::rule\n"
  return $limit
}

set design [expr {$level eq "top" ? "llanes_psp flat, with every engine's netlist" : "psp_engine alone"}]
append table "$rule\nClock arrival at port registers, $design, $corner corner ($corner_tag)\n$rule\n"
append table "Times in ps, midway between early and late arrival. Offset is the largest\n"
append table "distance of a register from the reference. The limit is 5% of the period,\n"
append table "at least 30 ps, as sign-off's clock check allows.\n"

set port_exempt [expr {$level eq "top" ? $top_exempt : $exempt}]
set inputs      [data_pins [all_inputs] $port_exempt]
set outputs     [data_pins [all_outputs] $port_exempt]

if {$level eq "engine"} {
  set limit  [clock_heading clk]
  set all    [arrivals clk]
  set ports  [registers_at $all $inputs $outputs *]
  set center [group "all registers" $all "" $limit]
  require_helper_mean clk $center
  group "port registers" $ports $center $limit
} else {
  foreach clock {clk pclk} {
    set limit  [clock_heading $clock]
    set all    [arrivals $clock]
    set spine  [dict filter $all script {instance arrival} {
      expr {![string match u_engine* $instance]}
    }]
    set ports  [registers_at $spine $inputs $outputs *]
    set center [group "spine registers" $spine "" $limit]
    require_helper_mean $clock $center
    group "spine port registers" $ports $center $limit
    if {$clock ne "clk"} {
      continue
    }

    # Each row's stage is clocked at the mean arrival of its engines' port
    # registers, which is the reference of both.
    foreach row {0 1 2 3} {
      set stage {}
      set engine_ports {}
      foreach index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        set engine u_engine$index
        set engine_inputs  [data_pins [get_pins $engine/* -filter "direction == input"] $exempt]
        set engine_outputs [data_pins [get_pins $engine/* -filter "direction == output"] $exempt]
        dict set engine_ports $index [registers_at $all $engine_inputs $engine_outputs $engine/*]
        set stage [dict merge $stage [registers_at $spine $engine_outputs $engine_inputs *]]
      }
      set row_mean [mean [concat {*}[lmap {index registers} $engine_ports { dict values $registers }]]]
      group "row $row stage" $stage $row_mean $limit
      dict for {index registers} $engine_ports {
        group "engine $index port registers" $registers $row_mean $limit
      }
    }
  }
}

set report $out_dir/clocks/${level}_$corner.txt
write_file $report $table
puts $table
elapsed "clock report written to $report"
