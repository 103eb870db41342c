# ==========================================================================
# llanes_psp.toml : sign-off configuration of the top level
# ==========================================================================

include  = "signoff/llanes_psp.limits.toml"
design   = "designs/llanes_psp.json"
patience = 4

[files]
synth = "build/llanes_psp/1_synth.v"
odb   = "build/llanes_psp/6_final.odb"
gds   = "build/llanes_psp/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/llanes_psp_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/llanes_psp_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llanes_psp_shift.sdc"]

# --------------------------------------------------------------------------
# Ports in the modes that the locked limits leave to drive and load
# --------------------------------------------------------------------------
# scan ports outside shift, where scan_en holds the chains
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# data ports in shift keep their functional budgets
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# --------------------------------------------------------------------------
# Hardened engine and memories
# --------------------------------------------------------------------------
[[macro]]
name = "psp_engine"
lef  = "build/psp_engine/psp_engine.lef"
gds  = "build/psp_engine/6_final.gds"
lib  = { slow = "build/psp_engine/psp_engine_slow.lib", typical = "build/psp_engine/psp_engine_typical.lib", fast = "build/psp_engine/psp_engine_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/psp_fault_pkg.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/psp_fault_pkg.sv", "tb/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "each reset asserts asynchronously at its port and is released by its own synchronizer"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
