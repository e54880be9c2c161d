# ======================================================================
# hayle_gemm.limits.toml
# Specification limits of the top level
# ======================================================================
kind = "block"
kit  = "asap7"

# ceiling at twice the planned 16,000 cells, tiles aside
cells = 32000

# top routes signals to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 3% at 1.25 times virus power is 2.4% at virus power,
# shared 0.6% tile and 1.8% top, since the drops add
[limits]
ir_drop_pct = 1.8

# powered at SS, 0.63 V, 100 C, with SRAMs at full rate
[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 4.0 }

# core clock, functional: 1.0667 GHz
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.010, 0.028]

# fabric clock, functional: 400 MHz, asynchronous to core_clk
[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.028]

# scan shift: 100 MHz on both clock pins
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# streams: inputs 420 ps, outputs 470 ps
[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_*"
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# AHB-Lite and its interrupt: 1.0 ns each way
[[timing.port]]
name      = "h*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 1.0]
load_ff   = 4.0

# sustained workload: 64 weights a cycle less one cycle per 65-cycle group
[[goal]]
figure = "bench_weights_per_kcycle"
min    = 63000
