# ==========================================================================
# eco.tcl : hold repair on the routed engine by threshold-voltage swaps
# ==========================================================================
# The routed database is timed with parasitics extracted from its wires
# and read back at both corners. Each endpoint whose hold slack lies under
# the margin at either corner gets the cells of its shortest path, from
# the launching flop on, swapped one at a time to the next slower Vt
# flavour (SLVT to LVT, LVT to RVT), for as long as every path through
# the cell keeps its setup margin. The kit draws the flavours of a cell
# with the same pins and metal, and only the implant differs, so the
# routed wires stay as they are and nothing is routed again.
#
# Earlier versions of this stage inserted delay cells and routed the
# engine again (runs/engine_routing.rst, eco-1 to eco-4). They timed the
# database after extract_parasitics alone, which leaves every net
# unannotated in this OpenROAD; the parasitics are now written as SPEF
# and read back for each corner, and report_parasitic_annotation must
# find no unannotated driver.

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

# The parasitics come from eco_extract.tcl, run in a session of its own:
# extract_parasitics drops the router's patches from the database, which
# this stage writes.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_2_route.spef
}

# The port references are the mean clock arrivals with the wires loaded,
# as sign-off takes them, so the constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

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
require_annotated

# Hold at the top is timed flat, where the engine's own paths read 4 to 6
# ps worse than alone, so the engine keeps 8 ps. A swap must leave every
# path through the cell 10 ps of setup slack.
set hold_margin  8.0
set setup_margin 10.0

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

set report $out_dir/reports/5_3_eco.rpt
file delete $report
report_slacks $report "routed, extracted"
set stream [open $report a]
puts $stream [format "endpoints under the %.1f ps hold margin: %d" $hold_margin \
  [llength [hold_endpoints $hold_margin]]]
close $stream
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

# --------------------------------------------------------------------------
# Threshold-voltage swaps
# --------------------------------------------------------------------------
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

set stream [open $report a]
puts $stream "threshold-voltage swaps: $swaps"
puts $stream "endpoints left under the margin: [dict size $left]"
dict for {endpoint slack} $left {
  puts $stream [format "  %-70s %8.2f ps" $endpoint $slack]
}
close $stream
report_slacks $report "after the swaps"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report

global_connect
require_supplies
write_db $out_dir/5_3_eco.odb
