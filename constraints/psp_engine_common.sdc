# ==========================================================================
# psp_engine_common.sdc : engine margins, derates, drivers and loads
# ==========================================================================

# --------------------------------------------------------------------------
# Clock margins
# --------------------------------------------------------------------------
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take a 10% derate in
# place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port reference
# --------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the engine's registers,
# so the engine's own insertion is a term of every budget and the top can
# clock each row's spine stage at that arrival.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set clk_outside   [expr {0.6 * [get_property [get_clocks clk] period]}]
