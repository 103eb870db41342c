# ==========================================================================
# abstract.tcl : LEF and timing view of a level, one corner
# ==========================================================================

source flow/platform.tcl

set corner  $::env(CORNER)
set db_file $::env(VIEW_DB)

# --------------------------------------------------------------------------
# Timing views of the corner
# --------------------------------------------------------------------------
# Each corner is written in a session of its own. With several loaded, the
# fast view takes the slow clock-to-output and hides hold at the top.
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags $corner]

set corner_libs [corner_libs $tag]

read_db $db_file
foreach lib $corner_libs {
  read_liberty $lib
}

# The top's view times each engine by the engine's view of the same
# corner, given as a path with % for the corner.
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty [string map [list % $corner] $::env(BLOCK_LIB)]
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The kit has one set of extraction rules, so the routed engine has one
# SPEF for every corner.
set spef_file [file rootname $db_file].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc of the
# view, and the top then drives the pin again. The engine's SDC is read
# with set_driving_cell made a no-op, so the view holds the engine alone.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}

# The tree exists from the clock-tree checkpoint on, and its insertion
# belongs in the view. Before it the clock stays ideal.
if {![regexp {^(\d+)_} [file tail $db_file] -> stage]} {
  error "[file tail $db_file] is not named after its stage"
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}

read_sdc $::env(SDC)

rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# write_timing_model propagates the clock through whatever net it finds,
# so before the tree the clock port is declared an ideal network. Without
# that, the unbuffered clock net adds some 3.6 ns to every output arc.
# The clock gates still drive their unbuffered nets, which gives the
# pre-tree view a clock tree path of up to 390 ps.
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
} else {
  set_ideal_network [get_ports clk]
}
set_clock_latency -source 0 [all_clocks]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

# The outline, pins and obstructions are the same at every corner, so
# the slow session writes them.
set views [list $out_dir/${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  lappend views $out_dir/$design.lef
}
exec python3 flow/abstract_buses.py {*}$views

set summary [open $out_dir/reports/abstract_$corner.txt w]
puts $summary [format "%-24s %s" "database" $db_file]
puts $summary [format "%-24s %s" "constraints" $::env(SDC)]
puts $summary [format "%-24s %s" "parasitics" \
  [expr {[file exists $spef_file] ? $spef_file : "placement estimate"}]]
puts $summary [format "%-24s %s" "clock" [expr {$stage >= 4 ? "propagated" : "ideal"}]]
close $summary
