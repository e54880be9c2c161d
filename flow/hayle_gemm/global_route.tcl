# ============================================================================
# global_route.tcl
# Top global route: the shared stage without hold repair
# ============================================================================
# ---- no hold repair at global route
# On global-route parasitics the hold repair routes each new buffer's nets
# again, one buffer at a time. At the top it ran over an hour in run
# top-route-9 and was stopped, and in top-route-10, with the delay cells
# and 1,996 endpoints under the 15 ps margin, it had not ended its first
# pass after 11 minutes on 12 threads. The top's hold is repaired at the
# clock-tree stage, with a 20 ps margin, and after detailed routing by the
# ECO stage on extracted parasitics, which routes globally once at its end.
rename repair_timing repair_timing_stage
proc repair_timing {args} {
    if {"-hold" in $args} {
        puts "hold repair at global route skipped at the top"
        return
    }
    repair_timing_stage {*}$args
}

source flow/scripts/global_route.tcl
