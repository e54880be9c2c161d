# ======================================================================
# hayle_tile.limits.toml
# Specification limits of the hardened tile
# ======================================================================
kind = "block"
kit  = "asap7"

# ceiling at twice the planned 23,000 cells a tile
cells = 46000

# tile routes M1 to M6, with its supply pins on M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# 3% at 1.25 times virus power is 2.4% at virus power,
# shared 0.6% tile and 1.8% top, since the drops add
[limits]
ir_drop_pct = 0.6

# timed and powered at SS, 0.63 V, 100 C
[power]
corner = "SS"

# core clock, functional: 1.0667 GHz
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.010, 0.028]

# scan shift: 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]
