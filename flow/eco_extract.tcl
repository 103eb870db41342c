# ==========================================================================
# eco_extract.tcl : parasitics of the routed engine, for the hold ECO
# ==========================================================================
# Extraction drops the router's patch wires from the database in memory,
# so it runs in a session that writes no database, and eco.tcl reads the
# SPEF into the routed database as written by the router.

source flow/platform.tcl

read_db $out_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_route.spef
