# ==========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/2_2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on ASAP7, so each DFFHQNx* is rebuilt as the SDFHx*
# of the same drive and Vt under the same name. SI stays open until the
# chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name] || [string match DLL* $master_name] || [string match DHL* $master_name]} {
      lappend others "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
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

global_connect

set report [open $out_dir/reports/2_3_scan_swap.txt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
close $report

write_db $out_dir/2_3_scan.odb
