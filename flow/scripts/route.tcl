# ============================================================================
# route.tcl
# Detailed routing and antennas
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl

open_stage 8_grt
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
    error "the global route of 8_grt is missing"
}

set top_layer [dict get {hayle_tile M6 hayle_gemm M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ============================================================================
# Detailed routing
# ============================================================================
detailed_route \
    -output_drc $reports/9_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ---- antennas
# Empty on ASAP7, whose technology LEF has no antenna rules.
if {[repair_antennas -iterations 3]} {
    detailed_route \
        -output_drc $reports/9_route_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
check_antennas -report_file $reports/9_antennas.txt

global_connect
save_stage 9_route
