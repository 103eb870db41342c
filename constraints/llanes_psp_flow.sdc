# ==========================================================================
# llanes_psp_flow.sdc : top constraints for placement and repair
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# The tester runs clk at 10 ns whenever test_mode is 1, in shift and in
# capture. The test ports are timed against that clock, which never runs
# at the same time as the functional clk.
create_clock -name clk_test -period 10000 -add [get_ports clk]
set_clock_groups -physically_exclusive -group clk -group clk_test

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# test_mode, scan_en and the MBIST-active flop are left free. OpenSTA
# passes no clock edge through a clock gate whose test enable is held at
# 1, so holding scan_en would leave every gated register's shift paths
# untimed and unrepaired.

# --------------------------------------------------------------------------
# Environment, resets, crossings and data ports
# --------------------------------------------------------------------------
source constraints/llanes_psp_common.sdc
source constraints/llanes_psp_ports.sdc

set_clock_uncertainty -setup 40 [get_clocks clk_test]
set_clock_uncertainty -hold  10 [get_clocks clk_test]

# --------------------------------------------------------------------------
# Test ports
# --------------------------------------------------------------------------
# While the chains hold in func and mbist, the scan inputs keep the idle
# budgets that sign-off gives them against clk and pclk. The scan outputs
# are gated by test_mode, so they have no functional path.
set scan_idle_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[217]}} {
    lappend scan_idle_inputs $port
  }
}
set_input_delay  {*}$clk_reference  -max 100 $scan_idle_inputs
set_input_delay  {*}$clk_reference  -min 0   $scan_idle_inputs
set_input_delay  {*}$pclk_reference -max 100 [get_ports {scan_in[217]}]
set_input_delay  {*}$pclk_reference -min 0   [get_ports {scan_in[217]}]

# In shift and capture every test port has the tester's 2,500 ps of the
# 10 ns period, as in sign-off's shift and capture modes. test_mode and
# scan_en switch only between those cycles, so they take the same budget.
set test_reference [at_mean_arrival clk_test]
set_input_delay  {*}$test_reference -max 2500 -add_delay [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$test_reference -min 0    -add_delay [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$test_reference -max 2500 [get_ports scan_out*]
set_output_delay {*}$test_reference -min 0    [get_ports scan_out*]
