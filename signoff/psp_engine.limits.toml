# psp_engine: the specification's limits for the trellis engine partition

kind = "block"
kit  = "asap7"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# 3% per rail in all, shared with the top's 2.5%
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 1.8

# clk: 800 MHz in func and mbist, 100 MHz in shift
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# outline 1.2 times as tall as wide
[[goal]]
figure = "outline_aspect"
value  = "die_height_um / die_width_um"
min    = 1.19
max    = 1.21

# outline at the specification's 54% engine utilization, from the frozen
# RTL's routed engine: (9,952 um2 of cells + 7,022 um2 of SRAMs) / 0.54
# gives a core of 31,434 um2, and the core margins add 3.5%
[[goal]]
figure = "die_area_um2"
min    = 31700
max    = 32600
