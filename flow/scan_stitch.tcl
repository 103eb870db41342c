# ==========================================================================
# scan_stitch.tcl : engine scan chains stitched by placement
# ==========================================================================

# Stitching runs in a session of its own with no timing views. Edited in
# the placement session, the netlist made repair_design crash (signal 11
# in dbNetwork::net).
source flow/platform.tcl

read_db $out_dir/3_1_place_gp.odb
set block [ord::get_db_block]

set package [open rtl/psp_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {ENGINE_CHAINS\s*=\s*(\d+)} $package_text -> chain_count]} {
  error "ENGINE_CHAINS not found in rtl/psp_pkg.sv"
}
set max_length 300

# --------------------------------------------------------------------------
# Scan flops by location
# --------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $max_length} {
  error "$flop_count flops exceed $chain_count chains of $max_length"
}

# Chain k takes the k-th band of flops from the south. It runs east through
# the lower half of its band and back west through the upper half, so that
# both ends lie near the scan pins on the west edge.
set by_height [lsort -integer -index 2 $flops]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lsort -integer -index 2 [lrange $by_height $first $last]]
  set middle [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set inward  [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
  lappend chains [concat $outward $inward]
  set first [expr {$last + 1}]
}

# --------------------------------------------------------------------------
# Clock gates ahead of each flop
# --------------------------------------------------------------------------
# clock_gates: the clock gates between the clock port and a clock net.
proc clock_gates {net} {
  set gates 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

set gates_of_net [dict create]
foreach member $flops {
  set net [[[lindex $member 0] findITerm CLK] getNet]
  if {![dict exists $gates_of_net $net]} {
    dict set gates_of_net $net [clock_gates $net]
  }
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
# The RTL ties scan_out low. The last flop of each chain takes the tie's
# place at the input of the buffers that drive the port.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set hold_cells  {}
set core [$block getCoreArea]

set chain_map [open $out_dir/scan_chains.tsv w]
puts $chain_map [join {chain length first_flop last_flop scan_in scan_out} "\t"]

set chain 0
foreach members $chains {
  set in_port  [$block findBTerm "scan_in\\\[$chain\\\]"]
  set out_port [$block findBTerm "scan_out\\\[$chain\\\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_in or scan_out bit $chain not found"
  }

  # Each chain enters through a buffer beside its scan_in pin, as every
  # other input does after port buffering.
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  set pin_box [$in_port getBBox]
  $buffer setLocation [$core xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  set previous_gates ""
  foreach member $members {
    set flop  [lindex $member 0]
    set gates [dict get $gates_of_net [[$flop findITerm CLK] getNet]]

    # A link into a flop behind more clock gates than the flop before it
    # gets a delay cell on its scan branch. The gate's delay is balanced
    # only by the tree, and one such link kept +2 ps of hold at FF after
    # routing, with no cell that the hold ECO could swap.
    if {$previous_gates ne "" && $gates > $previous_gates} {
      set name  "scan_hold_${chain}_[llength $hold_cells]"
      set delay [odb::dbInst_create $block $hold_master $name]
      set branch [odb::dbNet_create $block "${name}_out"]
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $branch
      set box [$flop getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      lappend hold_cells $name
      set net $branch
    }
    set previous_gates $gates

    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  set load_pin ""
  set tie_net [$out_port getNet]
  while {1} {
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[$out_port getName] has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      break
    }
    if {![string match BUF* $driver_master]} {
      error "[$out_port getName] is driven by $driver_master, not by a tie"
    }
    set load_pin [$driver findITerm A]
    set tie_net  [$load_pin getNet]
  }

  if {$load_pin eq ""} {
    $out_port disconnect
    $out_port connect $net
  } else {
    $load_pin disconnect
    $load_pin connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }

  set fields [list $chain [llength $members] [[lindex $members 0 0] getName] \
    [[lindex $members end 0] getName] [$in_port getName] [$out_port getName]]
  puts $chain_map [string map {\\ ""} [join $fields "\t"]]
  incr chain
}
close $chain_map
puts "scan links given a delay cell: [llength $hold_cells]"

write_db $out_dir/3_2_place_scan.odb
