# ==========================================================================
# psp_engine_ports.sdc : engine data port budgets, 60% outside
# ==========================================================================

# A minimum of 0 asks the engine to hold its port registers against a
# source that changes at its own mean clock arrival. The spine's row
# stage is clocked at that arrival, so its clock-to-output and wire delay
# are the hold margin at the boundary.

# --------------------------------------------------------------------------
# Reset from the row stage
# --------------------------------------------------------------------------
set_input_delay {*}$clk_reference -max $clk_outside [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0            [get_ports rst_n]

# --------------------------------------------------------------------------
# Input beats and credits
# --------------------------------------------------------------------------
set_input_delay  {*}$clk_reference -max $clk_outside [get_ports {in_valid in_start in_data*}]
set_input_delay  {*}$clk_reference -min 0            [get_ports {in_valid in_start in_data*}]
set_output_delay {*}$clk_reference -max $clk_outside [get_ports in_credit]
set_output_delay {*}$clk_reference -min 0            [get_ports in_credit]

# --------------------------------------------------------------------------
# Output beats
# --------------------------------------------------------------------------
set_input_delay  {*}$clk_reference -max $clk_outside [get_ports out_req]
set_input_delay  {*}$clk_reference -min 0            [get_ports out_req]
set_output_delay {*}$clk_reference -max $clk_outside [get_ports {out_valid out_data* out_block}]
set_output_delay {*}$clk_reference -min 0            [get_ports {out_valid out_data* out_block}]

# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------
set_input_delay {*}$clk_reference -max $clk_outside [get_ports cfg_tc*]
set_input_delay {*}$clk_reference -min 0            [get_ports cfg_tc*]

# --------------------------------------------------------------------------
# BIST bus
# --------------------------------------------------------------------------
set bist_inputs [get_ports {bist_active bist_valid bist_we bist_addr* bist_data bist_checker bist_clear}]
set_input_delay  {*}$clk_reference -max $clk_outside $bist_inputs
set_input_delay  {*}$clk_reference -min 0            $bist_inputs
set_output_delay {*}$clk_reference -max $clk_outside [get_ports bist_fail*]
set_output_delay {*}$clk_reference -min 0            [get_ports bist_fail*]
