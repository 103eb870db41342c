# ==========================================================================
# eco_route.tcl : detailed routing of the engine after the slew repair
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/5_2_slew_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc $out_dir/reports/5_2_slew_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose    1

check_antennas -report_file $out_dir/reports/5_2_slew_route_antennas.rpt

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the ECO's detailed route left $violations markers"
}
write_db $out_dir/5_2_slew_route.odb
