# ==========================================================================
# llanes_psp_ports.sdc : top data port budgets, front end to APB
# ==========================================================================

# in_ready, out_valid and apb_pready are each ANDed after their flop with
# the domain's synchronized reset, the one gate allowed after a port flop.
# That path starts at the synchronizer's clocked output and is held to the
# port's own output budget below, so it needs no exception. Its
# asynchronous assertion runs through the synchronizer's preset arc, which
# the timer does not trace. The bound on it is the reset's set_max_delay
# to the synchronizer together with this same gate path.

# --------------------------------------------------------------------------
# Front end, adjacent
# --------------------------------------------------------------------------
set_input_delay  {*}$clk_reference -max 550 [get_ports {in_valid in_data*}]
set_input_delay  {*}$clk_reference -min 0   [get_ports {in_valid in_data*}]
set_output_delay {*}$clk_reference -max 550 [get_ports in_ready]
set_output_delay {*}$clk_reference -min 0   [get_ports in_ready]

# --------------------------------------------------------------------------
# FEC decoder, across the modem
# --------------------------------------------------------------------------
set_input_delay  {*}$clk_reference -max 625 [get_ports out_ready]
set_input_delay  {*}$clk_reference -min 0   [get_ports out_ready]
set_output_delay {*}$clk_reference -max 625 [get_ports {out_valid out_data*}]
set_output_delay {*}$clk_reference -min 0   [get_ports {out_valid out_data*}]

# --------------------------------------------------------------------------
# APB slave on pclk
# --------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_reference -max 5000 $apb_inputs
set_input_delay  {*}$pclk_reference -min 0    $apb_inputs
set_output_delay {*}$pclk_reference -max 5000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0    $apb_outputs
