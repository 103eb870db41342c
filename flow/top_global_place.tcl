# ==========================================================================
# top_global_place.tcl : top port buffers and spine global placement
# ==========================================================================

source flow/platform.tcl

set engine_dir $::env(ENGINE_DIR)

read_db $out_dir/2_3_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $engine_dir/psp_engine_slow.lib
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The top routes signals on M1 to M7, one layer above the engines.
set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

buffer_ports

# The spine is sized by its wires, so its cells cover a few percent of
# the rows. A target density of 0.6 keeps each unit beside the pins and
# engine edges that it serves instead of spreading it along the spine.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

write_db $out_dir/3_1_place_gp.odb
