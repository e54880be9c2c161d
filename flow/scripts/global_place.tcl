# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl
source flow/scripts/scan_stitch.tcl

open_stage 4_pdn
set_flow_dont_use
set block [ord::get_db_block]

# ---- chain plan
# Tile chains use their own ports. At the top, chains 0 to 79 belong to the
# tiles, the fabric registers take the last two ports and the core registers
# the rest.
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
        incr scan_ports
    }
}
set chains {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
    lappend chains $chain
}
if {$level eq "hayle_tile"} {
    set chain_plan [dict create clk $chains]
} else {
    set chain_plan [dict create \
        core_clk   [lrange $chains 80 end-2] \
        fabric_clk [lrange $chains end-1 end]]
}

# ---- port buffers
buffer_ports -inputs -outputs

# ---- global placement
# The target density sits 15 points above the floorplan's utilization,
# since closer targets made the placer diverge once repair grew the cells.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set core_area [expr {$core_area - double([$box getDX]) * [$box getDY]}]
    } else {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set density [expr {min(0.95, $used / $core_area + 0.15)}]
puts [format "global placement at density %.2f" $density]

global_placement -timing_driven -density $density

# ---- scan chains
# At the top, the flops behind each of the 63 clock gates stay together in
# their chains. Stitched by location alone, 2,314 of the 3,013 worst hold
# misses after the top's balanced clock tree were scan links between two
# clock branches, and hold repair took 15,750 buffers. The tile's chains stay in
# location order, where hold repair took 2,760.
set by_gate [expr {$level eq "hayle_gemm"}]
foreach line [stitch_chains $chain_plan 450 $by_gate] {
    puts $line
}

# ---- supplies of the new cells
global_connect

save_stage 5_global_place
