# ==========================================================================
# flat_timing.tcl : top and engine netlists timed flat
# ==========================================================================

# platform.tcl is written for openroad, and sta names two of its commands
# differently.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} { sta::set_thread_count $count }
  proc suppress_message {tool id} { sta::suppress_msg_id $id }
}
source flow/platform.tcl
source flow/checks.tcl

set corner     $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set started    [clock seconds]

proc require_file {variable path} {
  if {![file readable $path]} {
    error "$variable: cannot read $path"
  }
}

proc elapsed {step} {
  puts "flat_timing: $step after [expr {[clock seconds] - $::started}] s"
}

# quiet: command. Runs it and stops on any message, such as a port that
# does not link or a net that a SPEF names and the netlist lacks.
proc quiet {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set text [string trim [sta::redirect_string_end]]
  if {$failed} {
    error $result
  }
  if {$text ne ""} {
    puts $text
    error "[lindex $args 0]: [lindex [split $text \n] 0]"
  }
  return $result
}

# write_file: path, text. Used for every copy that this session makes.
proc write_file {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# With TOP_NETLIST none the engine is read alone, for the clock report.
# With both SPEFs none the netlists are timed without parasitics, which
# serves only before routing.
set top_netlist    $::env(TOP_NETLIST)
set engine_netlist $::env(ENGINE_NETLIST)
set top_spef       [string map [list % $corner_tag] $::env(TOP_SPEF)]
set engine_spef    [string map [list % $corner_tag] $::env(ENGINE_SPEF)]
set sdc            $::env(SDC)

if {$engine_spef eq "none"} {
  if {$top_netlist ne "none" && $top_spef ne "none"} {
    error "TOP_SPEF is given and ENGINE_SPEF is none"
  }
  set parasitics none
} else {
  set parasitics spef
  require_file ENGINE_SPEF $engine_spef
  if {$top_netlist ne "none"} {
    require_file TOP_SPEF $top_spef
  }
}
require_file ENGINE_NETLIST $engine_netlist
if {$top_netlist ne "none"} {
  require_file TOP_NETLIST $top_netlist
}
require_file SDC $sdc

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The kit's clock gates pass no rising edge in OpenSTA once ENA or SE is
# held at 1, because the condition of their falling arc then disables the
# default arc. test_mode holds each collar's bypass gate open, and a held
# reset every gate behind it, so their registers would go untimed. The
# condition is dropped in a copy of each SEQ library, which the session
# deletes once read.
foreach lib [corner_libs $corner_tag] {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set text [read_file $lib]
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    error "$lib: no clock gate arc to mend"
  }
  set copy $out_dir/liberty/[pid]_[file tail $lib]
  write_file $copy $text
  read_liberty $copy
  file delete $copy
}
elapsed "libraries read"

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
# No view of psp_engine is read, so every engine instance links to the
# engine's netlist.

# The engine's netlist, written from a layout with escaped port names,
# declares each bus bit as a port of its own (\in_data[0]), while the top
# connects whole buses (.in_data({...})). A copy with the bits gathered
# into buses is read, so that every bit links. Returns the names of the
# buses, whether gathered here or declared so in the netlist.
proc engine_with_buses {source copy} {
  set text [read_file $source]
  if {![regexp {module\s+psp_engine\s*\(([^;]*)\);} $text -> port_list]} {
    error "ENGINE_NETLIST: no module psp_engine in $source"
  }

  set ports {}
  set widths {}
  foreach port [split $port_list ,] {
    set port [string trim $port]
    if {[regexp {^\\([A-Za-z_]\w*)\[(\d+)\]$} $port -> name bit]} {
      dict lappend widths $name $bit
      set port $name
    }
    if {$port ni $ports} {
      lappend ports $port
    }
  }

  set declarations {}
  dict for {name bits} $widths {
    set bits [lsort -integer $bits]
    if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
      error "ENGINE_NETLIST: the bits of $name are not 0 to [expr {[llength $bits] - 1}]"
    }
    if {![regexp "\n\\s*(input|output)\\s+\\\\$name\\\[0\\\]\\s*;" $text -> direction]} {
      error "ENGINE_NETLIST: no direction for $name"
    }
    regsub -all "\n\\s*$direction\\s+\\\\$name\\\[\\d+\\\]\\s*;" $text "" text
    regsub -all "\\\\$name\\\[(\\d+)\\\] " $text "$name\[\\1\] " text
    lappend declarations " $direction \[[lindex $bits end]:0\] $name;"
  }

  set header "module psp_engine ([join $ports {, }]);\n[join $declarations \n]"
  regsub {module\s+psp_engine\s*\([^;]*\);} $text $header text
  write_file $copy $text

  # A netlist from a database with plain bus names declares its buses
  # itself (input [95:0] in_data;); their names count too.
  set buses [dict keys $widths]
  foreach {- name} [regexp -all -inline {\n\s*(?:input|output)\s+\[\d+:\d+\]\s*([A-Za-z_]\w*)\s*;} $text] {
    if {$name ni $buses} {
      lappend buses $name
    }
  }
  return $buses
}

if {$top_netlist eq "none"} {
  quiet read_verilog $engine_netlist
  quiet link_design -no_black_boxes psp_engine
  set engines {}
} else {
  set engine_copy $out_dir/netlists/[pid]_psp_engine.v
  set engine_buses [engine_with_buses $engine_netlist $engine_copy]
  quiet read_verilog $top_netlist
  quiet read_verilog $engine_copy
  file delete $engine_copy
  quiet link_design -no_black_boxes llanes_psp

  set engines [get_cells -quiet u_engine*]
  if {[llength $engines] != 8} {
    error "TOP_NETLIST: [llength $engines] engine instances, not 8"
  }
  foreach engine $engines {
    if {![get_property $engine is_hierarchical]} {
      error "[get_full_name $engine] is not linked to the engine's netlist"
    }
  }
}
elapsed "netlists linked, [llength [get_cells -hierarchical *]] instances"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# A SPEF of a layout whose names hold a slash is written with *DIVIDER |,
# and the reader must split names on the same character.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    error "no *DIVIDER in $spef"
  }
  sta::set_path_divider $divider
  quiet read_spef {*}$args $spef
  sta::set_path_divider /
}

# The engine's port bits are bus bits once its netlist is read with buses,
# but a SPEF that escapes their brackets (in_data\[0\]) names scalars. Such
# names are rewritten in a copy, which is returned in place of the file.
proc spef_with_buses {spef pattern} {
  set text [read_file $spef]
  if {![regsub -all $pattern $text {\1[\2]} text]} {
    return $spef
  }
  set copy $::out_dir/parasitics/[pid]_[file tail $spef]
  write_file $copy $text
  return $copy
}

if {$parasitics eq "spef" && $top_netlist eq "none"} {
  read_parasitics $engine_spef
} elseif {$parasitics eq "spef"} {
  set buses [join $engine_buses |]
  set top_pattern    [string map [list BUSES $buses] {(u_engine\d+[:/](?:BUSES))\\\[(\d+)\\\]}]
  set engine_pattern [string map [list BUSES $buses] {(?n)((?:^|[\s*])(?:BUSES))\\\[(\d+)\\\]}]
  set top_copy    [spef_with_buses $top_spef    $top_pattern]
  set engine_copy [spef_with_buses $engine_spef $engine_pattern]
  read_parasitics $top_copy
  foreach engine $engines {
    read_parasitics $engine_copy -path [get_full_name $engine]
  }
  foreach {copy spef} [list $top_copy $top_spef $engine_copy $engine_spef] {
    if {$copy ne $spef} {
      file delete $copy
    }
  }
}

# Every loaded net must be annotated, at both levels. An input port that
# drives nothing (the spare APB write data bits) has no net to extract.
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "report_parasitic_annotation: no count of unannotated drivers"
  }

  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_ports -quiet [string map {\\ {}} $name]]
    if {![llength $driver]} {
      set driver [get_pins -quiet [string map {\\ {}} $name]]
    }
    if {![llength $driver] || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend unannotated $name
    }
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
    lappend unannotated "$partial partially annotated"
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers lack parasitics: [lrange $unannotated 0 9]"
  }
}
elapsed "parasitics read ($parasitics)"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
set mode $::env(MODE)

# Port budgets count from the mean arrival at the registers that sign-off
# counts, which leaves out SRAMs and, at the top, the engines, which it
# times as blocks. The SDC helper tells macros only from a database, which
# sta does not hold, and read flat it would take the engines' registers
# too. Each time it is sourced, its register list is cut to sign-off's.
proc registers_as_in_sign_off {command code result operation} {
  if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        set cell [[[$pin instance] cell] name]
        if {![string match fakeram* $cell] && ![string match u_engine* [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave registers_as_in_sign_off

set clocks $::env(CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "CLOCKS: $clocks is neither propagated nor ideal"
}
read_sdc_strict $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
foreach reference [array names ::clock_arrival::chosen] {
  puts "flat_timing: port delays count from [string map {, { at }} $reference]"
}

# The top holds only the MBIST controller's active flop. Each engine's own
# copy, behind the row stages, is held to the same value here, as the
# engine's sign-off SDC of the mode holds it.
if {$mode in {func mbist}} {
  set active [expr {$mode eq "mbist"}]
  foreach engine $engines {
    set pin [register_output [get_full_name $engine]/bist_active_q]
    set_case_analysis [register_output_value $pin $active] $pin
  }
}

# The shift SDC holds scan_en at its port, which is also the test enable
# of every clock gate. It is held here only at the scan flops' own SE
# pins. The gates' test enables then stay free, and a gate stops the clock
# only where constants close it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SE"]
  if {![llength $scan_enables]} {
    error "shift: no scan flop has an SE pin"
  }
  set_case_analysis 1 $scan_enables

  # Released from its case analysis, scan_en needs an arrival, or the
  # gates' SE pins count as unconstrained. It gets the zero budget that
  # the flow SDC gives it, as a static net buffered from its pin.
  set_input_delay {*}$clk_reference 0 [get_ports scan_en]
}
elapsed "constraints read ($sdc)"

# clock_report.tcl sources this file to load and constrain the design, and
# measures from here.
if {[info exists ::flat_load_only]} {
  return
}

# --------------------------------------------------------------------------
# Clocked registers and constrained endpoints
# --------------------------------------------------------------------------
set name     ${mode}_${corner}
set failures {}

sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup_check [string trim [sta::redirect_string_end]]

if {$setup_check ne ""} {
  lappend failures "check_setup: [lindex [split $setup_check \n] 0]"
}

# check_setup lists no register whose clock pin a constant holds, as
# behind a gate held closed, so the registers that no clock reaches are
# counted here.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins have no clock"
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set endpoints [sta::endpoint_count]

if {$setup_wns < 0} {
  lappend failures "negative setup slack [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack [format %.1f $hold_wns] ps"
}
elapsed "timing updated"

# --------------------------------------------------------------------------
# Slack at each engine's ports
# --------------------------------------------------------------------------
# Every path across an engine pin passes the cell inputs that its net
# reaches on the far side, inside the engine for an input and in the
# spine for an output, and no other path does. Their worst slack is the
# pin's. A group whose pins reach no timed input shows a dash.
set port_groups {
  in_   {in_*}
  out_  {out_*}
  cfg_  {cfg_*}
  bist_ {bist_*}
  scan_ {scan_in* scan_out*}
  rst_n {rst_n}
}

proc far_side_slack {pins side} {
  set worst INF
  foreach pin [get_fanout -from $pins -flat -pin_levels 1] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "INF" ? "-" : [format %.1f $worst]}]
}

set port_rows [format "%-10s %-6s %-9s %5s %10s %10s\n" Engine Group Direction Pins Setup Hold]
foreach engine $engines {
  set engine_name [get_full_name $engine]
  dict for {group patterns} $port_groups {
    set found 0
    foreach direction {input output} {
      set pins [get_pins -quiet [lmap pattern $patterns { string cat $engine_name/$pattern }] \
        -filter "direction == $direction"]
      if {![llength $pins]} {
        continue
      }
      incr found [llength $pins]
      append port_rows [format "%-10s %-6s %-9s %5d %10s %10s\n" $engine_name $group $direction \
        [llength $pins] [far_side_slack $pins max] [far_side_slack $pins min]]
    }
    if {!$found} {
      lappend failures "$engine_name has no pin of the group $group"
    }
  }
}
if {[llength $engines]} {
  write_file $out_dir/ports/$name.txt $port_rows
}

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------
# section: title, worst slack that the section must show (or "" where its
# paths need only be found), report_checks arguments. A section that lists
# no path with its slack stops the run.
proc section {title expected args} {
  sta::redirect_string_begin
  report_checks {*}$args -sort_by_slack -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set slacks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    error "report section '$title' lists no path"
  }
  set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
  if {$expected ne "" && abs($worst - $expected) > 0.1} {
    error "report section '$title' shows $worst ps, not the worst slack $expected ps"
  }
  set rule [string repeat - 74]
  return "$rule\n$title\n$rule\n$text\n"
}

set text ""
append text [section "Setup, worst paths" $setup_wns -path_delay max -group_path_count 10 -endpoint_path_count 1]
append text [section "Hold, worst paths"  $hold_wns  -path_delay min -group_path_count 10 -endpoint_path_count 1]
if {[llength $engines]} {
  # The clock pins are left out, or paths inside an engine match through
  # their clock.
  set boundary {}
  foreach pin [get_pins -of_objects $engines] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
  append text [section "Setup across the engine ports" "" -path_delay max -through $boundary -group_path_count 5]
  append text [section "Hold across the engine ports"  "" -path_delay min -through $boundary -group_path_count 5]
}
append text "[string repeat - 74]\ncheck_setup\n[string repeat - 74]\n$setup_check\n"
write_file $out_dir/reports/$name.rpt $text
elapsed "reports written"

# --------------------------------------------------------------------------
# Summary row
# --------------------------------------------------------------------------
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set row [format "%-8s %-8s %-10s %-10s %10.1f %12.1f %10.1f %12.1f %10d %9d  %s" \
  $mode $corner $parasitics $clocks $setup_wns $setup_tns $hold_wns $hold_tns $endpoints $unclocked $verdict]
write_file $out_dir/rows/$name.txt "$row\n"

puts "flat_timing $name: $verdict"
foreach failure $failures {
  puts "flat_timing $name: $failure"
}
if {[llength $failures]} {
  exit 1
}
