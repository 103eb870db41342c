# ==========================================================================
# top_eco_route.tcl : detailed routing of the top after an ECO round
# ==========================================================================
# ECO_IN names the round's globally routed checkpoint and ECO_OUT the
# routed one: 5_2_eco_grt and 5_3_eco for the first round (top_eco.tcl),
# 5_4_eco_grt and 5_5_eco for the second (top_eco_hold.tcl).

source flow/platform.tcl

set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $out_dir/$eco_in.odb
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc $out_dir/reports/${eco_out}_drc.rpt \
  -verbose    1

# The kit's technology LEF states no antenna rules, so the check must
# come out empty.
check_antennas -report_file $out_dir/reports/${eco_out}_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "the ECO's detailed route left $violations markers"
}
write_db $out_dir/$eco_out.odb
