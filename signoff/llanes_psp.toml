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
