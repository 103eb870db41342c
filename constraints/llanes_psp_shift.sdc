# ==========================================================================
# llanes_psp_shift.sdc : top scan shift mode, 100 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan is on, and the engines' SRAMs are bypassed. The MBIST-active
# state does not matter here.
set_case_analysis 1 [get_ports test_mode]

# The chains shift, and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Environment, resets and crossings
# --------------------------------------------------------------------------
source constraints/llanes_psp_common.sdc

# The data ports keep their functional budgets, so that every port stays
# constrained while no beat or APB access moves.
source constraints/llanes_psp_ports.sdc

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
# The tester drives clk and pclk in phase, so a chain of pclk flops is
# timed against clk at its ports like every other chain.
set_input_delay  {*}$clk_reference -max 2500 [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0    [get_ports scan_in*]
set_output_delay {*}$clk_reference -max 2500 [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0    [get_ports scan_out*]
