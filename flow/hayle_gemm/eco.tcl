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
    set ::padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::recorded [$inst getName] [[$inst getMaster] getName]
    }
}

# ---- room beside the repair's new cells
# Each new cell is legalized with one site free on either side, so that it
# does not take pin access from an unchanged cell beside it. In top-eco-4
# this alone did not free the pin on which top-eco-3 had stopped (below).
set ::new_cell_padding 1

rename detailed_placement detailed_placement_all
proc detailed_placement {args} {
    set locked {}
    set fresh {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::recorded $name]} {
            if {![[$inst getMaster] isBlock] && ![dict exists $::padded $name]} {
                lappend fresh $inst
                dict set ::padded $name $::new_cell_padding
            }
            continue
        }
        if {[dict get $::recorded $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    foreach inst $fresh {
        dpl::set_padding_inst $inst $::new_cell_padding $::new_cell_padding
    }
    puts "[llength $locked] unchanged cells locked for legalization, [llength $fresh] new cells padded"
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

# ---- a pin without an access point
# The router stops on such a pin (DRT-1231), and the shared stage would
# then take the wires of every signal net and route the whole top again,
# which took 3 h 46 min in top-route-12. In a trial of this stage on
# top-route-12's final database (top-eco-4), with the new cells padded,
# the router stopped on the same pin as in top-eco-3, 27 minutes into its
# first iteration on three threads, with no new cell within 1 um of the
# pin's cell. Once that cell's nets had lost their wires, the router passed
# pin access and began to route again; the trial was stopped there, so
# whether the pin was then routed is not known. Here the new cells within
# 1 um of the pin's cell in its row are legalized again with two sites free
# on either side, the nets of the pin's cell, of the cells that moved and
# of every cell within 1 um of it in its row lose their wires, the design is
# routed globally, and the router starts again, four times at most. A pin
# that this does not free stops the stage.
proc free_pin_access {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        puts "DRT-1231 on $name, whose cell is not found"
        exit 1
    }
    set dbu  [$block getDbUnitsPerMicron]
    set box  [$inst getBBox]
    set near {}
    foreach other [$block getInsts] {
        if {[dict exists $::recorded [$other getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {[$other_box xMax] < [$box xMin] - $dbu || [$other_box xMin] > [$box xMax] + $dbu} continue
        lappend near $other
    }
    set moved {}
    if {[llength $near] > 0} {
        set before {}
        foreach other $near {
            dict set before [$other getName] [$other getLocation]
        }
        foreach other $near {
            dpl::set_padding_inst $other 2 2
        }
        detailed_placement
        foreach other $near {
            if {[dict get $before [$other getName]] ne [$other getLocation]} {
                lappend moved $other
            }
        }
    }
    set beside {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {[$other_box xMax] < [$box xMin] - $dbu || [$other_box xMin] > [$box xMax] + $dbu} continue
        lappend beside $other
    }
    puts "DRT-1231 on $name: [llength $near] new cells beside it, [llength $moved] moved, [llength $beside] cells within 1 um"
    foreach member [lsort -unique [concat [list $inst] $moved $beside]] {
        foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            puts "routing again without the wires of [$net getName]"
        }
    }
}

proc detailed_route {args} {
    global build
    if {[info exists ::touched] && [dict size $::touched] == 0} {
        puts "no net lost its wires, so detailed routing is skipped"
        return
    }
    set log $build/logs/11_eco.log
    set pattern {DRT-1231\] Pin (\S+) does not have access point}
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set seen [llength [regexp -all -inline $pattern [exec cat $log]]]
        if {![catch {detailed_route_capped {*}$args} message]} {
            return
        }
        set pins {}
        foreach {match pin} [lrange [regexp -all -inline $pattern [exec cat $log]] $seen end] {
            lappend pins $pin
        }
        if {[llength $pins] == 0} {
            puts "detailed routing stopped: $message"
            exit 1
        }
        foreach pin [lsort -unique $pins] {
            free_pin_access $pin
        }
        global_route -end_incremental -congestion_report_file $build/reports/11_eco_congestion_$attempt.rpt
    }
    puts "DRT-1231 still stands after four attempts"
    exit 1
}

source flow/scripts/eco.tcl
