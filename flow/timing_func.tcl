# ==========================================================================
# timing_func.tcl : functional-mode timing of an engine checkpoint
# ==========================================================================

source flow/platform.tcl

set checkpoint $::env(CHECKPOINT)
set stage      [file rootname [file tail $checkpoint]]

read_db $checkpoint
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc constraints/psp_engine_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------
set report $out_dir/reports/${stage}_func.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

# --------------------------------------------------------------------------
# Traceback loop
# --------------------------------------------------------------------------
# Traceback reads an entry and forms the next address in one cycle, from
# the trellis SRAMs' clock through their data to their address pins.
set trellis_rams [get_cells -filter "ref_name == fakeram_256x128" *]
report_checks -path_delay max \
  -from    [get_pins -of_objects $trellis_rams -filter "name == clk"] \
  -through [get_pins -of_objects $trellis_rams -filter "name =~ rd_out*"] \
  -to      [get_pins -of_objects $trellis_rams -filter "name =~ addr_in*"] \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/${stage}_func_traceback.rpt
