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
        record_cells
        return
    }
    set at [lsearch -exact $args -end_incremental]
    if {$at >= 0} {
        set args [lreplace $args $at $at]
        lappend args -allow_congestion
    }
    global_route_full {*}$args
}

# ---- only new and resized cells move
# In a trial of this stage on top-route-8's final database, 683 hold
# buffers made the detailed placer move 3,087 cells, whose nets and their
# neighbours' came to 15,634 nets to route again, and the router had done
# a fifth of its first pass after 24 minutes on four threads. The cells
# that stand as they were when the repair starts are locked while the
# repair's cells are legalized.
proc record_cells {} {
    set ::recorded {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::recorded [$inst getName] [[$inst getMaster] getName]
    }
}

rename detailed_placement detailed_placement_all
proc detailed_placement {args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::recorded $name]} continue
        if {[dict get $::recorded $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "[llength $locked] unchanged cells locked for legalization"
    set result [detailed_placement_all {*}$args]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $result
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
