# ==========================================================================
# global_place.tcl : engine port buffers and global placement
# ==========================================================================

source flow/platform.tcl

read_db $out_dir/2_3_scan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
source flow/checks.tcl
read_sdc_strict $::env(SDC)
require_legal_macros
require_supplies
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use $repair_dont_use

buffer_ports

# Cells fill about two fifths of the free rows, so a target density of 0.6
# keeps each unit's logic together and still leaves room for repair.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $out_dir/3_1_place_gp.odb
