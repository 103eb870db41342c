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
# Environment and data ports
# --------------------------------------------------------------------------
# The data ports keep their 60% budget at the shift period, so that
# every port stays constrained while no beat moves.
source constraints/psp_engine_common.sdc
source constraints/psp_engine_ports.sdc

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
set_input_delay  {*}$clk_reference -max $clk_outside [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_reference -max $clk_outside [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out*]
