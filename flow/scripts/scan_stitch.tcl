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

# ---- location of a flop or of a clock gate's group
proc item_location {item locations} {
    if {[dict exists $locations $item]} {
        return [dict get $locations $item]
    }
    return [stitch_location $item]
}

# ---- outermost clock gate ahead of a flop
# Walks back from the flop's clock pin through buffers and inverters, and
# returns the name of the first clock gate found, or "" for a free flop.
proc stitch_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ---- serpentine order with each clock gate's flops kept together
# The flops behind one clock gate form one item at their centroid in the
# strip's serpentine, and follow each other in a serpentine of their own.
# A chain then crosses between clock branches only where it enters or
# leaves a gate's group.
proc grouped_order {flops gates port_along across along dbu} {
    set items {}
    set members {}
    foreach flop $flops {
        set gate [dict get $gates $flop]
        if {$gate eq ""} {
            lappend items $flop
        } else {
            dict lappend members "gate:$gate" $flop
        }
    }
    set locations {}
    dict for {item group} $members {
        set x 0
        set y 0
        foreach flop $group {
            lassign [stitch_location $flop] fx fy
            incr x $fx
            incr y $fy
        }
        dict set locations $item [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        lappend items $item
    }
    set order {}
    foreach item [strip_order $items $port_along $across $along $dbu $locations] {
        if {[dict exists $members $item]} {
            lappend order {*}[strip_order [dict get $members $item] $port_along $across $along $dbu]
        } else {
            lappend order $item
        }
    }
    return $order
}

# ---- serpentine order within one strip
# A strip runs away from its ports' edge. The chain goes out along one half
# of the strip and back along the other, in rows of 1.08 um, so that it ends
# near its scan output. across and along index a location: across the strips
# and along them.
proc strip_order {flops port_along across along dbu {locations {}}} {
    set middles {}
    foreach flop $flops {
        lappend middles [lindex [item_location $flop $locations] $across]
    }
    set middles [lsort -integer $middles]
    set split [lindex $middles [expr {[llength $middles] / 2}]]
    set row [expr {round(1.08 * $dbu)}]

    set out {}
    set back {}
    foreach flop $flops {
        set location [item_location $flop $locations]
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

proc stitch_chains {plan limit {by_gate 0}} {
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
        if {!$by_gate} {
            foreach flop $flops {
                lappend sorted [list [lindex [stitch_location $flop] $across] $flop]
            }
            set sorted [lsort -integer -index 0 $sorted]
        } else {
            # The flops behind one clock gate take the strip of their
            # centroid, so that a gate's group is split only at a strip edge.
            set gates {}
            set sums {}
            foreach flop $flops {
                set gate [stitch_gate $flop]
                dict set gates $flop $gate
                if {$gate eq ""} continue
                set position [lindex [stitch_location $flop] $across]
                if {[dict exists $sums $gate]} {
                    lassign [dict get $sums $gate] total members
                    dict set sums $gate [list [expr {$total + $position}] [incr members]]
                } else {
                    dict set sums $gate [list $position 1]
                }
            }
            foreach flop $flops {
                set gate [dict get $gates $flop]
                set position [lindex [stitch_location $flop] $across]
                set key $position
                if {$gate ne ""} {
                    lassign [dict get $sums $gate] total members
                    set key [expr {$total / $members}]
                }
                lappend sorted [list $key $gate $position $flop]
            }
            set sorted [lsort -integer -index 2 $sorted]
            set sorted [lsort -index 1 $sorted]
            set sorted [lsort -integer -index 0 $sorted]
            set sorted [lmap entry $sorted {list [lindex $entry 0] [lindex $entry 3]}]
        }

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
            if {$by_gate} {
                set chain [grouped_order $strip $gates [lindex $location $along] $across $along $dbu]
            } else {
                set chain [strip_order $strip [lindex $location $along] $across $along $dbu]
            }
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
            if {$by_gate} {
                set changes 0
                set previous [dict get $gates [lindex $chain 0]]
                foreach flop $chain {
                    if {[dict get $gates $flop] ne $previous} {
                        incr changes
                        set previous [dict get $gates $flop]
                    }
                }
                lappend report [format "chain %2d  %-10s %4d flops, %3d clock-branch changes" \
                    $port $clock [llength $chain] $changes]
            } else {
                lappend report [format "chain %2d  %-10s %4d flops" $port $clock [llength $chain]]
            }
        }
    }
    return $report
}
