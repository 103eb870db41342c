# ==========================================================================
# psp_engine.toml : sign-off configuration of the trellis engine
# ==========================================================================

include = "signoff/psp_engine.limits.toml"
design  = "designs/psp_engine.json"

[files]
synth = "build/psp_engine/1_synth_bus.v"
odb   = "build/psp_engine/6_final.odb"
gds   = "build/psp_engine/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/psp_engine_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/psp_engine_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psp_engine_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets: 60% of the period outside, 40% inside
# --------------------------------------------------------------------------
[[timing.port]]
name      = "rst_n"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "out_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bist_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# scan ports outside shift, and data ports in shift: the same 60% of the
# mode's period, so that every port is constrained in every mode
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bist_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/psp_fault_pkg.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/psp_fault_pkg.sv", "tb/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
