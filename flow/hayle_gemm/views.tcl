# ============================================================================
# views.tcl
# Top abstract and timing view of one corner
# ============================================================================
# Views are written one corner a session, in mode func, from the constraints
# without a driving cell, as for the tile.
suppress_message STA 1212
source flow/scripts/load.tcl

set corner $::env(CORNER)
set views  $build/views
set ::env(SDC_VIEWS) 1
set ::env(SDC_MODE)  func

open_stage 11_eco $corner
read_spef $build/11_eco.spef
set ::clock_tree_built 1
read_sdc [file normalize constraints/$level.sdc]
set_propagated_clock [all_clocks]

file mkdir $views
write_timing_model -library_name hayle_gemm_$corner -cell_name hayle_gemm \
    $views/hayle_gemm_$corner.lib

# ---- abstract
# Every layer that the top uses is written as one obstruction around the
# pins: with each shape kept, the LEF held 3 million rectangles (131 MB).
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hayle_gemm.lef
}
