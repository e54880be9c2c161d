# ============================================================================
# eco.tcl
# Top ECO with a full global route and capped routing
# ============================================================================
source flow/hayle_gemm/route_cap.tcl
source flow/hayle_gemm/hold_cells.tcl

# ---- global route in one pass
# On the routed top, the incremental global route that follows the repair
# ran single-threaded for over an hour on 14,996 nets and was stopped (run
# top-eco-1). The top's ECO therefore skips the incremental start, and at
# its end routes every net globally in one pass, as the global-route stage
# does in about seven minutes. Only the nets that lost their wires are
# routed again in detail.
rename global_route global_route_full
proc global_route {args} {
    if {"-start_incremental" in $args} {
        return
    }
    set at [lsearch -exact $args -end_incremental]
    if {$at >= 0} {
        set args [lreplace $args $at $at]
        lappend args -allow_congestion
    }
    global_route_full {*}$args
}

# ---- no routing without a change
# The detailed router passes over the whole die even when no net lost its
# wires, which at the top takes most of an hour.
rename detailed_route detailed_route_capped
proc detailed_route {args} {
    if {[info exists ::touched] && [dict size $::touched] == 0} {
        puts "no net lost its wires, so detailed routing is skipped"
        return
    }
    detailed_route_capped {*}$args
}

source flow/scripts/eco.tcl
