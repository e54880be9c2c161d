# ============================================================================
# tile_clock.tcl
# Tile register arrivals behind the clock pin
# ============================================================================
# The tile's timing view gives one insertion delay, taken with an ideal edge
# at clk. In the top the pin is driven by a buffer whose slew slows the
# tile's first clock buffer: on top-eco-9 the tiles' registers came 10.8 ps
# later in flat timing than the view's insertion. The routed tile is timed
# alone instead, for a range of slews at the pin.
set tile_slews {0 20 40 60 80 100}

proc tile_arrival_table {} {
    global build tile_slews
    set table {}
    set output [exec env LEVEL=hayle_tile BUILD=[file dirname $build]/hayle_tile SLEWS=$tile_slews \
        sta -no_splash -threads 1 -exit flow/hayle_gemm/tile_arrivals.tcl 2>@1]
    foreach line [split $output "\n"] {
        if {[regexp {^TILE_ARRIVAL (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> slew low mean high count]} {
            lappend table [list $slew $low $mean $high]
        }
    }
    if {[llength $table] != [llength $tile_slews]} {
        error "tile arrivals: [llength $table] of [llength $tile_slews] slews timed"
    }
    return $table
}

# Earliest, mean and latest register after the pin, in ps, for the pin's
# slew at SS, interpolated in the table.
proc tile_offsets {table pin} {
    set slew [get_property $pin slew_max_rise]
    set below [lindex $table 0]
    foreach row [lrange $table 1 end] {
        if {$slew <= [lindex $row 0] || $row eq [lindex $table end]} {
            set span  [expr {[lindex $row 0] - [lindex $below 0]}]
            set share [expr {min(1.0, max(0.0, ($slew - [lindex $below 0]) / $span))}]
            return [lmap index {1 2 3} {
                expr {[lindex $below $index] + $share * ([lindex $row $index] - [lindex $below $index])}
            }]
        }
        set below $row
    }
}
