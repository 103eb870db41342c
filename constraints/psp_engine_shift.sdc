# ==========================================================================
# psp_engine_shift.sdc : engine scan shift mode, 100 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan is on, the SRAMs are disabled and the bypass flops drive the
# collars' outputs. The MBIST-active state does not matter here.
set_case_analysis 1 [get_ports test_mode]

# The chains shift, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Environment
# --------------------------------------------------------------------------
source constraints/psp_engine_common.sdc

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
# The data ports take drive and load only, since no beat moves here.
set_input_delay  {*}$clk_reference -max $clk_outside [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_reference -max $clk_outside [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out*]
