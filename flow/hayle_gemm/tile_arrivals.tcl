# ============================================================================
# tile_arrivals.tcl
# Clock arrival of the tile's registers behind its clk pin, by input slew
# ============================================================================
# Run in sta by the top's ECO (LEVEL=hayle_tile, BUILD at the tile's stages).
# The tile's timing view gives one insertion delay, taken with an ideal edge
# at clk, while the top drives the pin through a buffer whose slew slows the
# tile's first clock buffer. This times the routed tile alone at SS, mode
# func, with each slew of SLEWS (ps) at clk, and prints for each the
# earliest, mean and latest arrival of its registers after the pin, each
# register's arrival taken midway between early and late as flat timing
# takes it:
#   TILE_ARRIVAL <slew> <earliest> <mean> <latest> <registers>
if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
source flow/scripts/load.tcl
set slews $::env(SLEWS)

read_libraries slow
read_verilog $build/11_eco.v
link_design hayle_tile
read_spef $build/11_eco.spef
set ::env(SDC_MODE)  func
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc [file normalize constraints/hayle_tile.sdc]
set_propagated_clock [all_clocks]

set pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    lappend pins $pin
}
if {![llength $pins]} {
    error "no register of the tile's clock"
}

foreach slew $slews {
    set_input_transition $slew [get_ports clk]
    set sum 0.0
    set low ""
    set high ""
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set time [expr {($early + $late) / 2.0}]
        set sum [expr {$sum + $time}]
        if {$low eq "" || $time < $low} { set low $time }
        if {$high eq "" || $time > $high} { set high $time }
    }
    puts [format "TILE_ARRIVAL %s %.2f %.2f %.2f %d" $slew $low [expr {$sum / [llength $pins]}] $high [llength $pins]]
}
