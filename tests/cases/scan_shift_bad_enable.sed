# ============================================================================
# scan_shift_bad_enable.sed
# Tile netlist with one flop out of shift mode
# ============================================================================
# The scan enable of act_even_q[0] is tied low. The chain still traces, but
# the flop takes D instead of SI, so only the simulation can find it.
/act_even_q\[0\]\$_SDFF/,/;/ s/\.SE([^)]*)/.SE(1'b0)/
