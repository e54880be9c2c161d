# ============================================================================
# abstract.tcl
# Tile abstract and timing view of one corner
# ============================================================================
# Views are written one corner a session, from the constraints without a
# driving cell, because with several corners loaded every view gets the slow
# clock-to-output, and a driver on the clock port adds its delay to every arc.
suppress_message STA 1212
source flow/scripts/load.tcl

# EARLY=1 writes the early views from the placed tile with estimated
# parasitics and an ideal clock, for checks of the top before the tile is
# routed.
set corner $::env(CORNER)
set early  [expr {[info exists ::env(EARLY)] && $::env(EARLY)}]
set views  [expr {$early ? "$build/early_views" : "$build/views"}]
set ::env(SDC_VIEWS) 1
if {$early} {
    open_stage 6_place $corner
    estimate_parasitics -placement
} else {
    open_stage 11_eco $corner
    read_spef $build/11_eco.spef
    set ::clock_tree_built 1
    read_sdc [file normalize constraints/$level.sdc]
    set_propagated_clock [all_clocks]
}

file mkdir $views
write_timing_model -library_name hayle_tile_$corner -cell_name hayle_tile \
    $views/hayle_tile_$corner.lib

# ============================================================================
# Abstract
# ============================================================================
# The abstract follows the slow session only.
if {$corner eq "slow"} {
    # The top sees the tile as blocked on M1 to M5, except the strip of the
    # spine-edge pins on M5, and on the tile's own two thirds of M6. The M6 bands
    # stay open for the top's buses, and the M6 power straps stay pins. These
    # obstructions are made in this session only.
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width  [$die xMax]
    set height [$die yMax]

    set open_ranges {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend open_ranges [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
                lappend open_ranges [list [$wire yMin] [$wire yMax]]
            }
        }
    }

    foreach layer {M1 M2 M3 M4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 $width $height
    }
    set pin_strip [expr {round(0.72 * $dbu)}]
    odb::dbObstruction_create $block [$tech findLayer M5] 0 0 $width [expr {$height - $pin_strip}]

    set clearance [expr {round(0.032 * $dbu)}]
    set low 0
    foreach range [lsort -integer -index 0 $open_ranges] {
        lassign $range range_low range_high
        if {$range_low - $clearance > $low} {
            odb::dbObstruction_create $block [$tech findLayer M6] 0 $low $width [expr {$range_low - $clearance}]
        }
        set low [expr {max($low, $range_high + $clearance)}]
    }
    if {$low < $height} {
        odb::dbObstruction_create $block [$tech findLayer M6] 0 $low $width $height
    }

    write_abstract_lef -bloat_factor 0 $views/hayle_tile.lef
}
