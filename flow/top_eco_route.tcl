# ==========================================================================
# top_eco_route.tcl : detailed routing of the top after the hold ECO
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/5_2_eco_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc $out_dir/reports/5_3_eco_drc.rpt \
  -verbose    1

# The kit's technology LEF states no antenna rules, so the check must
# come out empty.
check_antennas -report_file $out_dir/reports/5_3_eco_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the ECO's detailed route left $violations markers"
}
write_db $out_dir/5_3_eco.odb
