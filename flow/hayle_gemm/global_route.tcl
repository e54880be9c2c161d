# ============================================================================
# global_route.tcl
# Top global route: the shared stage, with delay cells for hold repair
# ============================================================================
source flow/hayle_gemm/hold_cells.tcl
source flow/scripts/global_route.tcl
