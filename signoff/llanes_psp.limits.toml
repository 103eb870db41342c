# llanes_psp: the specification's limits for the top level

kind = "block"
kit  = "asap7"

# the spine's own 14,000 cells; the ceiling is twice that
cells = 28000

[limits]
# 3% per rail in all, shared with each engine's 0.5%
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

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

# pclk: APB at 100 MHz in every mode
[[timing.clock]]
name           = "pclk"
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# front end, adjacent
[[timing.port]]
name      = "in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# FEC decoder, across the modem
[[timing.port]]
name      = "out_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# APB slave on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# scan shift from the tester at 100 MHz
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# every other port and mode: drive and load only
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput per stream, over the accepted range of state processors
[[goal]]
figure = "bench_msym_per_s"
min    = 218
