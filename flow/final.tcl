# ==========================================================================
# final.tcl : fill and the final database of the engine
# ==========================================================================
# The netlist, parasitics and reports come from final_timing.tcl, in a
# session of its own: the timer groups bus ports when it reads the
# database, so it must read the database with its ports renamed.

source flow/platform.tcl

read_db $out_dir/5_3_eco.odb
source flow/checks.tcl

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Fillers only: decap cells placed after routing can break spacing to the
# routed wires. Each Vt flavour gets its own fillers, since the rows next
# to its cells take that flavour's implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
require_supplies

# Bus ports take their plain names, so that the final netlist keeps the
# RTL's buses.
source flow/ports.tcl
puts "ports renamed: [plain_bus_ports]"

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def

