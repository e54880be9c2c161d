# ============================================================================
# hold_cells.tcl
# Delay cells for hold repair at the top
# ============================================================================
# The platform's list of cells kept out of repair bars the HB*xp67 delay
# cells with every other narrow cell, so that hold repair builds its delays
# from BUFx2 at about 11 ps each at FF. In run top-route-9 that took 11,433
# hold buffers at the clock-tree stage, and the repair at global route, which
# routes each new buffer's nets again, had not ended after an hour. At the
# top, hold repair may use the delay cells; every other repair keeps to the
# common list.
proc hold_cells {} {
    set cells {}
    foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
        set found [get_lib_cells -quiet $name]
        if {[llength $found] == 0} {
            error "the delay cell $name is not in the libraries"
        }
        lappend cells {*}$found
    }
    return $cells
}

rename repair_timing repair_timing_common
proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [repair_timing_common {*}$args]
    }
    set cells [hold_cells]
    unset_dont_use $cells
    set result [repair_timing_common {*}$args]
    set_dont_use $cells
    return $result
}
