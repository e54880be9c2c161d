# ======================================================================
# hayle_gemm.toml
# Sign-off configuration of the engine top level
# ======================================================================
include = "signoff/hayle_gemm.limits.toml"
design  = "design.json"

# ---- modes
[[mode]]
name = "func"
sdc  = ["constraints/hayle_gemm.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/hayle_gemm.sdc"]
vars = { SDC_MODE = "shift" }

# ---- clock, reset, test and scan ports in func
# Scan ports carry no data in func, but the constraints still time them at
# 40% of the core period, so that capture paths are covered. Clocks, resets
# and the test controls are held to the specification's driver and load.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---- scan port budgets
# The locked budgets time the functional ports in func only. In shift the
# scan ports get 40% of the 10 ns shift period each way, and the functional
# ports, which carry no data during shift, are held only to the driver and
# load of the specification.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---- port budgets beyond the specification's
# Scan ports get 40% of their clock's period each way, and in shift mode the
# functional ports keep their functional budgets. Clocks, resets and test
# controls have the specification's driver and load.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "s_*"
modes     = ["shift"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_*"
modes     = ["shift"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 1.0]
load_ff   = 4.0

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---- build products
[files]
synth = "build/flow/hayle_gemm/1_synth.v"
odb   = "build/flow/hayle_gemm/6_final.odb"
gds   = "build/flow/hayle_gemm/6_final.gds"

# ---- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened tile, signed off at its own level on the same GDS and RTL
[[macro]]
name = "hayle_tile"
lef  = "build/flow/hayle_tile/views/hayle_tile.lef"
gds  = "build/flow/hayle_tile/6_final.gds"
lib  = { slow = "build/flow/hayle_tile/views/hayle_tile_slow.lib", typical = "build/flow/hayle_tile/views/hayle_tile_typical.lib", fast = "build/flow/hayle_tile/views/hayle_tile_fast.lib" }

# ---- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan twins and stitched by placement after synthesis"
