# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock domain each
# ============================================================================
# Sourced by the placement stage after global placement. CHAIN_PLAN gives,
# for each clock, the scan ports that its chains may use, in order.

proc stitch_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---- serpentine order within one strip
# A strip runs away from its ports' edge. The chain goes out along one half
# of the strip and back along the other, in rows of 1.08 um, so that it ends
# near its scan output. across and along index a location: across the strips
# and along them.
proc strip_order {flops port_along across along dbu} {
    set middles {}
    foreach flop $flops {
        lappend middles [lindex [stitch_location $flop] $across]
    }
    set middles [lsort -integer $middles]
    set split [lindex $middles [expr {[llength $middles] / 2}]]
    set row [expr {round(1.08 * $dbu)}]

    set out {}
    set back {}
    foreach flop $flops {
        set location [stitch_location $flop]
        set side [lindex $location $across]
        set distance [expr {abs([lindex $location $along] - $port_along) / $row}]
        if {$side < $split} {
            lappend out [list $distance [expr {$distance % 2 ? -$side : $side}] $flop]
        } else {
            lappend back [list $distance [expr {$distance % 2 ? $side : -$side}] $flop]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $out]] {
        lappend order [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $back]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# ---- a shift stage that feeds one flop and nothing else
# A chain must not end on a synchronizer's first stage, so the last two
# flops trade places when the last is one.
proc feeds_one_flop {flop} {
    set net [[$flop findITerm QN] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "D" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return [expr {$loads == 1}]
}

proc stitch_chains {plan limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # flops by clock
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
        if {[llength $clocks] != 1} {
            error "scan flop [$inst getName] has [llength $clocks] clocks"
        }
        dict lappend domains [get_full_name $clocks] $inst
    }

    set report {}
    dict for {clock flops} $domains {
        if {![dict exists $plan $clock]} {
            error "no scan ports are planned for clock $clock"
        }
        # Every planned port gets a chain of even length. Too few ports leave
        # chains above the limit, which the floorplan check reports.
        set ports [dict get $plan $clock]
        set count [llength $ports]
        if {[llength $flops] > $count * $limit} {
            puts "Warning: $clock has [llength $flops] scan flops, more than $count chains of $limit"
        }

        # Strips run away from the ports' edge, in the order of the ports
        # along it: columns for a north or south edge, rows for east or west.
        set die [$block getDieArea]
        lassign [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getFirstPinLocation] ok px py
        set to_row_edge    [expr {min($py - [$die yMin], [$die yMax] - $py)}]
        set to_column_edge [expr {min($px - [$die xMin], [$die xMax] - $px)}]
        if {$to_row_edge < $to_column_edge} {
            set across 0
            set along 1
        } else {
            set across 1
            set along 0
        }
        set ranked {}
        foreach port $ports {
            set location [lrange [[$block findBTerm "scan_in\[$port\]"] getFirstPinLocation] 1 2]
            lappend ranked [list [lindex $location $across] $port]
        }
        set ports {}
        foreach entry [lsort -integer -index 0 $ranked] {
            lappend ports [lindex $entry 1]
        }
        set sorted {}
        foreach flop $flops {
            lappend sorted [list [lindex [stitch_location $flop] $across] $flop]
        }
        set sorted [lsort -integer -index 0 $sorted]

        set first 0
        set index 0
        foreach port $ports {
            set last [expr {int(round(($index + 1) * [llength $sorted] / double($count))) - 1}]
            set strip {}
            foreach entry [lrange $sorted $first $last] {
                lappend strip [lindex $entry 1]
            }
            set first [expr {$last + 1}]
            incr index

            set input  [$block findBTerm "scan_in\[$port\]"]
            set output [$block findBTerm "scan_out\[$port\]"]
            set location [lrange [$input getFirstPinLocation] 1 2]
            set chain [strip_order $strip [lindex $location $along] $across $along $dbu]
            if {[llength $chain] > 1 && [feeds_one_flop [lindex $chain end]]} {
                set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
            }

            # scan input port to the first flop
            set net [$input getNet]
            foreach flop $chain {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
            }

            # last flop to the scan output port, off its tie cell
            set tied [$output getNet]
            $output disconnect
            $output connect $net
            if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
                set drivers [$tied getITerms]
                if {[llength $drivers] == 1} {
                    odb::dbInst_destroy [[lindex $drivers 0] getInst]
                }
                if {[llength [$tied getITerms]] == 0} {
                    odb::dbNet_destroy $tied
                }
            }
            lappend report [format "chain %2d  %-10s %4d flops" $port $clock [llength $chain]]
        }
    }
    return $report
}
