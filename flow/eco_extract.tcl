# ==========================================================================
# eco_extract.tcl : parasitics of a routed level, for an ECO round
# ==========================================================================
# Extraction drops the router's patch wires from the database in memory,
# so it runs in a session that writes no database, and the ECO round
# reads the SPEF into the routed database as written by the router.

source flow/platform.tcl

set routed $::env(ECO_IN)
read_db $out_dir/$routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$routed.spef
