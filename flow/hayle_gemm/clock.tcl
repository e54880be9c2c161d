# ============================================================================
# clock.tcl
# Top clock-tree options and tile clock balancing
# ============================================================================
# Sourced by the clock-tree stage. The tree builder puts the tiles and the
# clock gates on one macro tree.

# ---- tiles balanced against the spine
# The builder balances the spine's registers against the gated branches,
# not against the tiles' insertion delay. In the first top run the spine
# registers came at a mean of 504 ps and the tiles' flip-flops at 452 ps
# (SS). Once the tree is built, a buffer goes in front of every tile's
# clock pin, one round at a time, until the two means are within 10 ps.

proc tile_mean {tiles insertion} {
    set sum 0.0
    foreach tile $tiles {
        set pin [get_pins [$tile getName]/clk]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival core_clk slow]]}]
    }
    return [expr {$sum / [llength $tiles] + $insertion}]
}

# ---- one buffer in front of a tile's clock pin
# It stands in the spine just outside the tile's pin edge and is legalized
# with the repair buffers.
proc delay_tile_clock {tile round} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set dbu    [$block getDbUnitsPerMicron]
    set pin    [$tile findITerm clk]
    set input  [$pin getNet]
    set name   "[$tile getName]_clock_delay_$round"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    $pin disconnect
    $pin connect $output
    [$buffer findITerm Y] connect $output

    lassign [$pin getAvgXY] ok x y
    set box [$tile getBBox]
    set step [expr {round((1.0 + 0.27 * $round) * $dbu)}]
    if {$y >= [$box yMax] - $dbu} {
        set y [expr {[$box yMax] + $step}]
    } else {
        set y [expr {[$box yMin] - $step - [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc balance_level {} {
    global tile_views
    set block [ord::get_db_block]

    # The tile's timing view gives its insertion delay from the clock pin
    # to its flip-flops as the earliest and latest clock-tree path.
    set view [open $tile_views/hayle_tile_slow.lib]
    set text [read $view]
    close $view
    set insertion {}
    foreach {match kind values} [regexp -all -inline \
            {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
        lappend insertion $values
    }
    if {[llength $insertion] != 2} {
        error "no clock-tree path in the tile's slow view"
    }
    set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hayle_tile"} {
            lappend tiles $inst
        }
    }

    set round 0
    while {$round < 20} {
        set spine [mean_clock_arrival core_clk slow]
        set tiles_mean [tile_mean $tiles $tile_insertion]
        puts [format "spine registers %.1f ps, tile flip-flops %.1f ps" $spine $tiles_mean]
        if {$spine - $tiles_mean < 10.0} break
        foreach tile $tiles {
            delay_tile_clock $tile $round
        }
        incr round
        estimate_parasitics -placement
    }
    puts "$round buffers in front of each tile's clock pin"
}
