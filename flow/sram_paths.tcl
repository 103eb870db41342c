# ==========================================================================
# sram_paths.tcl : slack at the engine's SRAM pins, one corner
# ==========================================================================

source flow/platform.tcl
source flow/checks.tcl

set corner  $::env(CORNER)
set db_file $::env(PATHS_DB)
set tag     [dict get {slow SS typical TT fast FF} $corner]

read_db $db_file
foreach lib [corner_libs $tag] {
  read_liberty $lib
}

if {![regexp {^(\d+)_} [file tail $db_file] -> stage]} {
  error "[file tail $db_file] is not named after its stage"
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------
# The port reference is found on the tree when the SDC is read, so the
# wires come first, and are read again after it as in the final stage.
set spef_file [file rootname $db_file].spef
if {[file exists $spef_file]} {
  set parasitics "extracted, $spef_file"
  read_spef $spef_file
} else {
  set parasitics "placement estimate"
  source $platform_dir/setRC.tcl
}

if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Traceback loop
# --------------------------------------------------------------------------
# A trellis SRAM's read data reaches the trellis address within one cycle,
# through the bypass mux, the select and add logic and the BIST input mux.
set trellis_master fakeram_256x128
set trellis [get_cells -quiet -filter "ref_name == $trellis_master" *]
if {![llength $trellis]} {
  error "no $trellis_master in $db_file"
}

set rows {}
set details ""

# loop_slack: side. Worst slack of the loop, and its path appended to the
# details.
proc loop_slack {side} {
  set through [get_pins -of_objects $::trellis -filter "name =~ rd_out*"]
  set to      [get_pins -of_objects $::trellis -filter "name =~ addr_in*"]
  set ends [find_timing_paths -through $through -to $to -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "no timed path from $::trellis_master rd_out to addr_in"
  }

  # The report frees the path ends that find_timing_paths returned, so
  # they are read first.
  set end    [lindex $ends 0]
  set result [list [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]]
  sta::redirect_string_begin
  report_checks -through $through -to $to -path_delay $side -fields {slew cap fanout} -digits 1
  append ::details [sta::redirect_string_end]
  return $result
}

lappend rows [list "traceback loop" $trellis_master [llength $trellis] "" {*}[loop_slack max] {*}[loop_slack min]]

# --------------------------------------------------------------------------
# Pin groups of each macro kind
# --------------------------------------------------------------------------
set pin_groups {
  address        addr_in*
  "write data"   wd_in*
  "write enable" we_in
  "chip select"  ce_in
  "read data"    rd_out*
}

# worst: pins, side. The worst slack and the pin that has it, or dashes
# where no timed path passes.
proc worst {pins side} {
  set slack_value INF
  set worst_pin -
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($slack_value eq "INF" || $slack < $slack_value)} {
      set slack_value $slack
      set worst_pin [get_full_name $pin]
    }
  }
  return [list [expr {$slack_value eq "INF" ? "-" : [format %.1f $slack_value]}] $worst_pin]
}

foreach master {fakeram_256x128 fakeram_256x64} {
  set macros [get_cells -quiet -filter "ref_name == $master" *]
  if {![llength $macros]} {
    error "no $master in $db_file"
  }
  dict for {group pattern} $pin_groups {
    set pins [get_pins -of_objects $macros -filter "name =~ $pattern"]
    if {![llength $pins]} {
      error "$master has no pin $pattern"
    }
    lappend rows [list $group $master [llength $macros] [llength $pins] {*}[worst $pins max] {*}[worst $pins min]]
  }
}

# --------------------------------------------------------------------------
# Table and details
# --------------------------------------------------------------------------
set table [open $out_dir/$corner.tsv w]
puts $table "# database\t$db_file"
puts $table "# constraints\t$::env(SDC)"
puts $table "# parasitics\t$parasitics"
puts $table "# clock\t[expr {$stage >= 4 ? "propagated" : "ideal"}]"
puts $table [join {group macro instances pins setup setup_pin hold hold_pin} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set report [open $out_dir/traceback_$corner.rpt w]
puts -nonewline $report $details
close $report
