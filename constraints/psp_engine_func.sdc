# ==========================================================================
# psp_engine_func.sdc : engine functional mode, 800 MHz
# ==========================================================================

source constraints/psp_common.sdc

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan is off and the collars' bypass muxes pass the macro outputs.
set_case_analysis 0 [get_ports test_mode]

# The chains capture, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

set bist_active_pin [register_output bist_active_q]

# No MBIST run is active in functional operation. Holding the port register of
# bist_active at 0 keeps the collars on their functional inputs and the
# engine's logic out of reset, so the BIST bus paths drop out of this mode.
set_case_analysis [register_output_value $bist_active_pin 0] $bist_active_pin

# --------------------------------------------------------------------------
# Environment and data ports
# --------------------------------------------------------------------------
source constraints/psp_engine_common.sdc
source constraints/psp_engine_ports.sdc

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
# scan_en holds the chains here, so these paths end at unselected scan
# inputs; the delays only keep every port constrained.
set_input_delay  {*}$clk_reference -max $clk_outside [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_reference -max $clk_outside [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out*]
