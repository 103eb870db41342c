# ==========================================================================
# views.tcl : hand-off netlist, parasitics and mode SDC
# ==========================================================================

source flow/platform.tcl
source flow/checks.tcl

set db_file $::env(VIEW_DB)
set step    $::env(STEP)

read_db $db_file
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty [string map {% slow} $::env(BLOCK_LIB)]
}

if {![regexp {^(\d+)_} [file tail $db_file] -> stage]} {
  error "[file tail $db_file] is not named after its stage"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The routed database's final stage writes its extraction beside it. A
# database from before routing gets the placement estimate, which serves
# only to try the views out.
set spef_file [file rootname $db_file].spef
if {[file exists $spef_file]} {
  if {$step eq "sdc"} {
    read_spef $spef_file
  }
  set parasitics "extracted, $spef_file"
} else {
  source $platform_dir/setRC.tcl
  if {$step eq "netlist"} {
    estimate_parasitics -placement -spef_file $out_dir/${design}_slow.spef
  } else {
    estimate_parasitics -placement
  }
  set parasitics "placement estimate"
}

# --------------------------------------------------------------------------
# Netlist and parasitics of every corner
# --------------------------------------------------------------------------
# The kit has one set of extraction rules, so each corner's file holds
# the same extraction.
if {$step eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v

  if {[file exists $spef_file]} {
    file copy -force $spef_file $out_dir/${design}_slow.spef
  }
  foreach corner {typical fast} {
    file copy -force $out_dir/${design}_slow.spef $out_dir/${design}_$corner.spef
  }

  set summary [open $out_dir/reports/views_netlist.txt w]
  puts $summary [format "%-24s %s" "database" $db_file]
  puts $summary [format "%-24s %s" "parasitics" $parasitics]
  close $summary
  exit
}

# --------------------------------------------------------------------------
# Constraints of one mode
# --------------------------------------------------------------------------
# The mode's SDC finds its port reference on the tree, so it is read after
# the wires, and the clocks are propagated from the tree on.
set mode $::env(MODE)
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc

set summary [open $out_dir/reports/views_$mode.txt w]
puts $summary [format "%-24s %s" "database" $db_file]
puts $summary [format "%-24s %s" "constraints" $::env(SDC)]
puts $summary [format "%-24s %s" "parasitics" $parasitics]
puts $summary [format "%-24s %s" "clock" [expr {$stage >= 4 ? "propagated" : "ideal"}]]
close $summary
