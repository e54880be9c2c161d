# ============================================================================
# eco.tcl
# Slew, capacitance and timing repair on the routed database
# ============================================================================
# Repair after routing works on extracted parasitics. Only the nets of new,
# resized or moved cells lose their wires and are routed again.
suppress_message STA 1212
source flow/scripts/load.tcl
source flow/scripts/port_buffers.tcl

open_stage 10_final both
set_flow_dont_use
set ::clock_tree_built 1
read_sdc [file normalize constraints/$level.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_final.spef
}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set top_layer [dict get {hayle_tile M6 hayle_gemm M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_eco_before.txt
report_worst_slack -max -digits 1 >> $reports/11_eco_before.txt
report_worst_slack -min -digits 1 >> $reports/11_eco_before.txt

# ---- cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers
global_route -start_incremental

# ---- output ports behind a buffer
# The place stage buffers them; this catches any that a repair left bare.
buffer_bare_outputs $block
repair_design
repair_timing -setup -max_passes 3
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
detailed_placement

# ---- nets to route again
# The nets of new, resized and moved cells lose their wires, and so do the
# nets of their neighbours within 1 um in the same and the adjacent rows:
# in the first ECO runs the router stopped twice on DRT-1231 at a pin of an
# untouched net beside a new cell, 25 minutes into each attempt.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend bins "$x,[expr {[$box yMin] / $bin}]" $inst
    }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lappend changed $inst
}
set near [expr {$dbu}]
set touched {}
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    set x_low  [expr {[$box xMin] - $near}]
    set x_high [expr {[$box xMax] + $near}]
    set y_low  [expr {[$box yMin] - $dbu / 10}]
    set y_high [expr {[$box yMax] + $dbu / 10}]
    set group [list $inst]
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
        for {set y [expr {$y_low / $bin - 1}]} {$y <= $y_high / $bin} {incr y} {
            if {![dict exists $bins "$x,$y"]} continue
            foreach other [dict get $bins "$x,$y"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high} continue
                if {[$other_box yMax] < $y_low || [$other_box yMin] > $y_high} continue
                lappend group $other
            }
        }
    }
    foreach member $group {
        foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                if {$member ne $inst} {
                    incr neighbours
                }
            }
        }
    }
}
puts "[llength $changed] cells changed, [dict size $touched] nets to route again ($neighbours from neighbours)"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# The router can stop on a pin of an untouched net that has lost its access
# point to a new neighbour (DRT-1231). That net loses its wires too, and
# routing starts again. The pin is read from the stage's log.
set log $build/logs/11_eco.log
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
    if {$attempt > 4 || [llength $pins] == 0} {
        error $message
    }
    set name [lindex $pins end]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
        error "DRT-1231 on $name, whose cell is not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        puts "routing again without the wires of [$net getName]"
    }

    # The stopped run leaves half-finished wires behind, which the next run
    # may not clean up: 198 violations stayed through 64 iterations of a
    # tile in tile-signoff-5. Every signal net is therefore routed again from
    # its guides.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "routing again without the wires of all $cleared signal nets"
}

# ============================================================================
# Filler and hand-off files
# ============================================================================
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ---- net names clear of instance names
# The port buffers' output nets carry their buffer's name, which Verilog
# readers refuse in one module (Yosys: failed to detect width). Such nets
# take a _net suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
puts "$renamed nets renamed clear of instance names"

save_stage 11_eco
write_def $build/11_eco.def

set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build/11_eco.v

# ---- routed timing at SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/11_eco.spef
}
report_worst_slack -max -digits 1 > $reports/11_eco_slack.txt
report_worst_slack -min -digits 1 >> $reports/11_eco_slack.txt
report_tns -digits 1 >> $reports/11_eco_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/11_eco_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 >> $reports/11_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_eco_electrical.txt
puts [exec cat $reports/11_eco_slack.txt]
