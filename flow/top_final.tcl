# ==========================================================================
# top_final.tcl : top fill and the final database
# ==========================================================================
# Timing, parasitics and the IR estimate come from top_final_timing.tcl,
# in a session of its own: the timer groups bus ports when it reads the
# database, so it must read the database with its ports renamed.

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/5_6_eco.odb

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fillers only. Decap cells carry M1 shapes of their own, which can
# break spacing to the routed wires once routing is done. The placer
# fills each gap with the Vt flavour of its neighbours, so each flavour
# in the spine needs its own fillers (DPL-0050 without the R and SL ones).
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

source flow/checks.tcl
require_supplies
require_legal_macros

# Bus ports take their plain names, so that the final netlist keeps the
# RTL's buses.
source flow/ports.tcl
puts "ports renamed: [plain_bus_ports]"
source flow/names.tcl
puts "nets renamed apart from instances: [distinct_net_names]"

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def

