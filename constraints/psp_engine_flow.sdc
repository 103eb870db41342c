# ==========================================================================
# psp_engine_flow.sdc : engine constraints for placement and repair
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# test_mode, scan_en and the MBIST-active flop are left free. OpenSTA
# passes no clock edge through a clock gate whose test enable is held at
# 1, so holding scan_en would leave every gated register's shift paths
# untimed and unrepaired. Here they are timed at the functional period,
# which is tighter than the shift period.

# --------------------------------------------------------------------------
# Environment and data ports
# --------------------------------------------------------------------------
source constraints/psp_engine_common.sdc
source constraints/psp_engine_ports.sdc

# --------------------------------------------------------------------------
# Test ports
# --------------------------------------------------------------------------
# test_mode and scan_en are static nets buffered from the top's pins, so
# they get no share of the period. A budget of 60% here made the bypass
# and traceback paths from test_mode the worst in the engine.
set static_inputs [get_ports {test_mode scan_en}]
set_input_delay  {*}$clk_reference -max 0 $static_inputs
set_input_delay  {*}$clk_reference -min 0 $static_inputs

set_input_delay  {*}$clk_reference -max $clk_outside [get_ports scan_in*]
set_input_delay  {*}$clk_reference -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_reference -max $clk_outside [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0            [get_ports scan_out*]
