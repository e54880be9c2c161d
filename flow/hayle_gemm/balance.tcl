# ============================================================================
# balance.tcl
# Top clock-tree balancing
# ============================================================================
# Sourced by the clock-tree stage, which balances on placement parasitics
# and then on global-route parasitics, and by the global-route stage, which
# balances again after its repairs.
#
# Once the tree is built, every group of sinks that comes early is delayed
# by buffers in front of its clock pin, and every group that comes late has
# that pin moved one buffer nearer the root, round by round, until its mean
# arrival is within 12 ps of the mean over its clock's registers, from which
# the port budgets count. A group is the registers behind one outermost
# clock gate (moved at the gate's CLK pin), the other registers on one leaf
# buffer (moved at the buffer's input), or one tile, whose flip-flops come
# at its clock pin's arrival plus their mean arrival behind the pin in the
# routed tile (moved at its clk pin, with buffers just outside the tile's
# pin edge).

# ============================================================================
# Balancing after the tree
# ============================================================================
# ---- outermost clock gate ahead of a net
# Walks back through buffers, inverters and gates to the clock port and
# returns the last clock gate passed, or "" for a free branch.
proc outer_gate {net} {
    set gate ""
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $gate
}

# ---- buffers in front of a clock pin
# The chain stands next to the pin's cell, or for a tile in the spine just
# outside its pin edge, and is legalized with the repair buffers. Each
# buffer's output net takes a _net suffix: a net named like an instance
# makes the SPEF reader take its internal nodes for pins (STA-1652), and
# such nets then lose their parasitics.
proc delay_clock_pin {iterm count tag} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set dbu    [$block getDbUnitsPerMicron]
    set inst   [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$y >= [$box yMax] - $dbu} {
            set y [expr {[$box yMax] + $dbu}]
        } else {
            set y [expr {[$box yMin] - $dbu - [$master getHeight]}]
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set input  [$iterm getNet]
        set name   "[$inst getName]_clock_delay_${tag}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

source flow/hayle_gemm/tile_clock.tcl

# ---- groups of sinks and their mean arrivals at SS
# Returns {clock {group {pin_iterm mean count}}}. A register behind a clock
# gate joins the group of its outermost gate; any other register joins the
# group of its leaf buffer, whose input pin moves the group. In run
# top-route-9 the tree builder left the free registers 75 ps apart at FF:
# a leaf at the far end of a 91 um net that fed 14 leaf buffers clocked the
# parameter skid buffer's capture registers at 410 ps, against a mean of
# 335 ps, and their input paths missed hold by 64.6 ps after repair.
proc clock_groups {tile_table} {
    set block [ord::get_db_block]
    set keys {}
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set name [$net getName]
            if {![dict exists $keys $name]} {
                dict set keys $name [register_group $net]
            }
            lassign [dict get $keys $name] key handle
            set time [sta::time_sta_ui [dict get $corners slow]]
            if {![dict exists $sums $clock $key]} {
                dict set sums $clock $key [list $handle 0.0 0]
            }
            lassign [dict get $sums $clock $key] handle sum count
            dict set sums $clock $key [list $handle [expr {$sum + $time}] [incr count]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "hayle_tile"} continue
        set iterm [$inst findITerm clk]
        set pin [get_pins [$inst getName]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set insertion [lindex [tile_offsets $tile_table $pin] 1]
        dict for {clock corners} $arrival {
            set time [expr {[sta::time_sta_ui [dict get $corners slow]] + $insertion}]
            dict set sums $clock [$inst getName] [list $iterm $time 1]
        }
    }
    set groups {}
    dict for {clock entries} $sums {
        dict for {key entry} $entries {
            lassign $entry handle sum count
            dict set groups $clock $key [list $handle [expr {$sum / $count}] $count]
        }
    }
    return $groups
}

# ---- group of the registers on one clock net
# Returns {key handle}: the outermost clock gate and its CLK pin, else the
# leaf buffer and its input pin. A register on a net that no buffer drives
# joins the group "free", which has no handle and never moves.
proc register_group {net} {
    set gate [outer_gate $net]
    if {$gate ne ""} {
        return [list [$gate getName] [$gate findITerm CLK]]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set leaf [$driver getInst]
        if {[string match BUF* [[$leaf getMaster] getName]]} {
            return [list "leaf [$leaf getName]" [$leaf findITerm A]]
        }
    }
    return [list free ""]
}

# ---- a late clock pin one buffer nearer the root
# The pin moves to the input net of the buffer that drives it. A buffer
# left without loads goes with its net.
proc advance_clock_pin {iterm} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set upper [[$buffer findITerm A] getNet]
    if {$upper eq "NULL"} {
        return 0
    }
    # A delay buffer of an earlier round that drives only this pin is taken
    # out, whatever the load of the net above: the pin takes the buffer's
    # place there. On top-route-13's global route, 28 groups stayed late,
    # most of them clock gates whose CLK pin hung on such a buffer below a
    # tree net of 30 loads. Balanced again with such buffers taken out
    # (trial top-grt-4), 67 of them went, the registers' standard deviation
    # at SS fell from 16.5 ps to 9.4 ps, and hold at FF went from -59.6 ps
    # (TNS -4,802 ps) to -43.2 ps (TNS -636 ps), with setup at -21.1 ps.
    set loads 0
    foreach other [$net getITerms] {
        incr loads [expr {![$other isOutputSignal]}]
    }
    if {$loads == 1 && [llength [$net getBTerms]] == 0
            && [string match *_clock_delay_* [$buffer getName]]} {
        $iterm disconnect
        $iterm connect $upper
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        return 1
    }
    # A net that already drives many pins is left alone: in trials on
    # global-route parasitics (top-grt-1), gate pins moved up one after
    # another put 34 loads on one delay buffer's net, whose wire then took
    # 108.6 ps at FF where the placement estimate gave 62.7 ps.
    if {[llength [$upper getITerms]] > 24} {
        return 0
    }
    $iterm disconnect
    $iterm connect $upper
    set loads 0
    foreach other [$net getITerms] {
        incr loads [expr {![$other isOutputSignal]}]
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return 1
}

# ---- a late leaf buffer moved to a nearer branch
# The tree builder hangs up to 15 leaf buffers on each net of its last
# branch level, and a leaf at the far end of a long one comes late. Such a
# leaf buffer takes its clock from the branch net whose driver is nearest,
# among those whose drivers are not later than its own.
proc branch_drivers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaves 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
                incr leaves
            }
        }
        if {$leaves == 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {[string match *_clock_delay_* $name] || [regexp {[][/\\]} $name]} continue
        set pin [get_pins -quiet $name/Y]
        if {[llength $pin] != 1} continue
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {clock corners} $arrival {
            lassign [$driver getAvgXY] ok x y
            lappend found [list $net $clock [dict get $corners slow] $x $y]
        }
    }
    return $found
}

proc reparent_leaf {iterm drivers} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *_clock_delay_* [[$driver getInst] getName]]} {
        return 0
    }
    set own ""
    foreach entry $drivers {
        if {[lindex $entry 0] eq $net} {
            set own $entry
        }
    }
    if {$own eq ""} {
        return 0
    }
    lassign $own own_net clock arrival own_x own_y
    lassign [$iterm getAvgXY] ok x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set current [expr {abs($own_x - $x) + abs($own_y - $y)}]
    set best NULL
    set best_distance $current
    foreach entry $drivers {
        lassign $entry other other_clock other_arrival other_x other_y
        if {$other eq $net || $other_clock ne $clock || $other_arrival > $arrival + 5e-12} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL" || $current - $best_distance < 10 * $dbu} {
        return 0
    }
    $iterm disconnect
    $iterm connect $best
    return 1
}

# Moving a pin changes the load of the net above it, so the groups drift
# from round to round. In run top-cts-3, on top-route-8's placement, rounds 4
# and 5 swung 32 groups back and forth across the tolerance. From round 4
# on, only groups more than twice the tolerance off are moved, and no group
# moves up more than three times.
# The clock-tree stage balances on placement parasitics. The global-route
# stage balances again with a prefix for its buffers' names and a command
# that routes the changed nets and estimates their parasitics anew.
proc balance_level {{prefix ""} {refresh {estimate_parasitics -placement}}} {
    set tile_table [tile_arrival_table]
    set tolerance 12.0
    set step 22.0
    set moves {}
    for {set round 0} {$round < 8} {incr round} {
        set added 0
        set advanced 0
        set report {}
        set drivers [branch_drivers]
        dict for {clock entries} [clock_groups $tile_table] {
            # The target is the mean over the clock's registers, from which
            # the port budgets count; the tiles are matched to it too.
            set sum 0.0
            set total 0
            dict for {key entry} $entries {
                lassign $entry iterm mean count
                if {$iterm ne "" && [[[$iterm getInst] getMaster] isBlock]} continue
                set sum [expr {$sum + $mean * $count}]
                incr total $count
            }
            if {$total == 0} continue
            set target [expr {$sum / $total}]
            set early 0
            set late 0
            set worst 0.0
            dict for {key entry} $entries {
                lassign $entry iterm mean count
                set deficit [expr {$target - $mean}]
                set worst [expr {max($worst, abs($deficit))}]
                if {$iterm eq ""} continue
                # Leaf groups move only when twice the tolerance off: moving
                # every leaf group that was 12 ps off, 130 at once, swung
                # the mean and left 93 groups late by up to 138 ps (top-cts-4).
                set limit [expr {$round < 4 ? $tolerance : 2 * $tolerance}]
                if {[string match "leaf *" $key]} {
                    set limit [expr {2 * $tolerance}]
                }
                # The tiles hold 70% of the hierarchy's registers, so their
                # offsets move the mean from which flat timing counts the
                # port budgets. On top-eco-9 the tiles came 21.6 ps after
                # the top's registers and took 15.5 ps from those budgets.
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set limit $tolerance
                }
                if {$deficit <= -$limit} {
                    incr late
                    if {[dict exists $moves $key] && [dict get $moves $key] >= 3} continue
                    if {[string match "leaf *" $key]} {
                        if {[reparent_leaf $iterm $drivers]} {
                            dict incr moves $key
                            incr advanced
                        }
                        continue
                    }
                    if {[advance_clock_pin $iterm]} {
                        dict incr moves $key
                        incr advanced
                    }
                    continue
                }
                if {$deficit < $limit} continue
                set buffers [expr {max(1, int(round(($deficit - $tolerance / 2) / $step)))}]
                delay_clock_pin $iterm $buffers $prefix$round
                incr added $buffers
                incr early
            }
            lappend report [format "%s: registers at %.1f ps, %d of %d groups early, %d late, worst %.1f ps off" \
                $clock $target $early [dict size $entries] $late $worst]
        }
        puts "balancing round $round: [join $report {; }]"
        if {$added == 0 && $advanced == 0} break
        puts "balancing round $round: $added buffers added, $advanced pins moved nearer the root"
        eval $refresh
    }
}
