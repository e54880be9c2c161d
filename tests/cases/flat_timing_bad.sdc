# ============================================================================
# flat_timing_bad.sdc
# Core clock uncertainty beyond its period
# ============================================================================
# Read after the top's constraints, so that setup and hold both fail.
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
set_clock_uncertainty -hold  1000 [get_clocks core_clk]
