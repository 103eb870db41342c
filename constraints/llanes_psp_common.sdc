# ==========================================================================
# llanes_psp_common.sdc : top margins, derates, resets and crossings
# ==========================================================================

# --------------------------------------------------------------------------
# Clock margins
# --------------------------------------------------------------------------
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros are present only where the engines are read as
# netlists. They have only a typical view, so they take a 10% derate.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_delay $macro_cells
  }
}

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port reference
# --------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the spine's registers.
source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
set_input_delay {*}$clk_reference  0 [get_ports rst_n]
set_input_delay {*}$pclk_reference 0 [get_ports presetn]

# rst_n and presetn are asserted asynchronously and reach only the
# asynchronous pins of their two-flop reset synchronizers. Bound them to
# one clk period instead of timing them to a clock edge.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# A removal check against an asynchronous release has no meaning, since
# the synchronizer's second stage absorbs it.
set_false_path -hold -from [get_ports {rst_n presetn}]

# --------------------------------------------------------------------------
# Crossings between clk and pclk
# --------------------------------------------------------------------------
# The exceptions run from register to register, so that a scan port keeps
# its own budget in shift whichever clock its chain uses.
set clk_registers  [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]

# clk and pclk are asynchronous. Every crossing from clk enters a two-flop
# synchronizer or a register qualified by a synchronized flag, so it is
# bounded to one clk period instead of being timed between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from $clk_registers -to $pclk_registers

# No hold relation exists between the unrelated edges of clk and pclk.
set_false_path -hold -from $clk_registers -to $pclk_registers

# The same holds for every crossing from pclk into clk.
set_max_delay 1250 -ignore_clock_latency -from $pclk_registers -to $clk_registers

# No hold relation exists in this direction either.
set_false_path -hold -from $pclk_registers -to $clk_registers
