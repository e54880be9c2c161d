# ============================================================================
# place.tcl
# Repair, legalization and placed timing at the slow corner
# ============================================================================
# The placement runs in a session of its own, since the timer does not follow
# the scan chains that the stitching wrote into the database.
suppress_message STA 1212
source flow/scripts/load.tcl
source flow/scripts/port_buffers.tcl

open_stage 5_global_place
set_flow_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ---- lane columns lifted
# The lane columns steer global placement only. Legalized inside them, the
# cells of some columns moved by up to 25 um and the wire length grew by up
# to 74%, against 7% without them, so they are lifted before legalization.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ---- scan outputs behind a buffer
# The stitching joined each chain's last flop straight to its scan output.
buffer_bare_outputs $block

# ---- repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement

# ---- threshold-voltage budget
# Synthesis maps 20 to 33% of the cells to SLVT, against the 25% that the
# specification allows. SLVT cells with the most setup slack go back to LVT
# until a fifth of the cells are SLVT, and timing repair may take back the
# ones that it needs.
estimate_parasitics -placement
set slvt {}
set cells 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match TAPCELL* $master] || ![string match *_ASAP7_75t_* $master]} continue
    incr cells
    if {![string match *_ASAP7_75t_SL $master]} continue
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    lappend slvt [list $slack $cell [regsub {_SL$} $master {_L}]]
}
set excess [expr {[llength $slvt] - int(0.20 * $cells)}]
foreach entry [lrange [lsort -real -decreasing -index 0 $slvt] 0 [expr {$excess - 1}]] {
    lassign $entry slack cell name
    replace_cell $cell [get_lib_cells */$name]
}
puts "[expr {max(0, $excess)}] of [llength $slvt] SLVT cells moved to LVT"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -max_passes 5
detailed_placement
check_placement -verbose

# ---- reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/5_place_slack.txt
report_tns -digits 1 >> $reports/5_place_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt
report_design_area > $reports/5_place_area.txt

set flavours {}
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr flavours $vt
    }
}
set summary [open $reports/5_place_summary.txt w]
puts $summary "cells $cells"
dict for {vt count} $flavours {
    puts $summary [format "%-3s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $summary "wns [sta::worst_slack -max]"
puts $summary "tns [sta::total_negative_slack -max]"
close $summary
puts [exec cat $reports/5_place_summary.txt]

# ---- supplies of the new cells
global_connect

save_stage 6_place
