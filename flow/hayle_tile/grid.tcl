# ============================================================================
# grid.tcl
# M5 strap pattern of the tile, shared by the floorplan and the power grid
# ============================================================================
# The floorplan keeps the spine-edge pins clear of these straps, so that
# each strap pair runs up to the top row under the pin strip.
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   5.4
set m5_strap_offset  0.3

# Extent of the strap pairs across the core, in um: pdngen centres the first
# strap of each pair on the offset from the core's edge.
proc m5_strap_pairs {core_low core_high} {
    global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
    set pairs {}
    for {set centre [expr {$core_low + $m5_strap_offset}]} \
        {$centre - $m5_strap_width / 2 < $core_high} \
        {set centre [expr {$centre + $m5_strap_pitch}]} {
        lappend pairs [list [expr {$centre - $m5_strap_width / 2}] \
            [expr {$centre + 1.5 * $m5_strap_width + $m5_strap_spacing}]]
    }
    return $pairs
}
