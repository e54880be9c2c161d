# ============================================================================
# scan_shift_bad_link.sed
# Tile netlist with one scan link cut
# ============================================================================
# The scan input of act_even_q[1] is tied low, so its chain ends at the
# flop before it and the rest of the chain is cut off from scan_in.
/act_even_q\[1\]\$_SDFF/,/;/ s/\.SI([^)]*)/.SI(1'b0)/
