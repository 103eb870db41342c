# ==========================================================================
# top_scan.tcl : spine flops replaced by their scan twins
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/2_2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# Each DFFHQNx* is rebuilt as the SDFHx* of the same drive and Vt under the
# same name, as in the engine. The reset synchronizers keep their
# asynchronous flops and stay out of the chains, and any other flop
# without a scan twin stops the run.
set swapped      0
set synchronizer 0
set others       {}
foreach inst [$block getInsts] {
  set name        [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name] && [regexp {^u_(clk|pclk)_reset\.} $name]} {
    incr synchronizer
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DLL|DHL)} $master_name]} {
      lappend others "$name $master_name"
    }
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $others] > 0} {
  error "flops without a scan twin: [join $others {, }]"
}
if {$synchronizer != 4} {
  error "expected four reset synchronizer flops, found $synchronizer"
}

global_connect

set report [open $out_dir/reports/2_3_scan_swap.txt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
puts $report [format "%-28s %8d" "reset synchronizer flops" $synchronizer]
close $report

write_db $out_dir/2_3_scan.odb
