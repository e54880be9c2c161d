# ============================================================================
# global_route.tcl
# Top global route: the shared stage, with the clock tree balanced again on
# global-route parasitics and without hold repair
# ============================================================================
source flow/hayle_gemm/balance.tcl

# ---- balancing on global-route parasitics
# The clock-tree stage balances on placement parasitics, which read the
# long clock wires short. In top-route-10 the registers of the core clock
# stood within 47 ps of their mean at both corners after that stage, and
# on the global route 1,554 of 14,970 were further off at SS (standard
# deviation 28.9 ps against 10.7 ps). Balanced again on the global route in
# a trial (top-grt-1), 26 were. The stage's first repair is preceded by
# that balancing, which routes the changed nets after each round.
rename repair_design repair_design_stage
proc repair_design {args} {
    if {![info exists ::balanced_on_route]} {
        set ::balanced_on_route 1
        global_route -start_incremental
        balance_level g {
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            global_route -start_incremental
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
    }
    repair_design_stage {*}$args
}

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
