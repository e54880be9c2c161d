# ============================================================================
# clock.tcl
# Top clock-gate splitting and tree options
# ============================================================================
# Sourced by the clock-tree stage. The tree builder puts the tiles and the
# clock gates on one macro tree and delays the free register tree to the
# tiles' insertion delay. In run top-route-1 the free registers of the core
# clock came at 540 ps (SS), the registers behind the 63 clock gates about
# 190 ps earlier, and the tiles' flip-flops at 452 ps, so that hold repair
# added 15,687 buffers.


# ============================================================================
# Clock gates split by location
# ============================================================================
# A clock gate whose registers spread across the spine gets a long tree of
# its own, so that its CLK pin comes far ahead of the registers that drive
# its enable. In the first run with balanced branches the skid buffer's
# gates (130 registers over 240 um) were clocked 216 ps ahead of those
# registers and missed the gating check by 62 ps. Before the tree is built,
# every gate whose registers span more than 60 um is split into copies that
# share its inputs, each taking the registers of one slice along the longer
# side and placed at their centroid.
proc split_clock_gates {span_limit} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set limit  [expr {round($span_limit * $dbu)}]
    set copies 0
    set split  0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $x $y $iterm]
        }
        if {[llength $sinks] < 2} continue
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
        set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
        set axis [expr {$span_x >= $span_y ? 0 : 1}]
        set span [expr {max($span_x, $span_y)}]
        if {$span <= $limit} continue
        set count [expr {int(ceil(double($span) / $limit))}]
        set sinks [lsort -integer -index $axis $sinks]
        set size [expr {double([llength $sinks]) / $count}]
        for {set slice 0} {$slice < $count} {incr slice} {
            set members [lrange $sinks [expr {int(round($slice * $size))}] [expr {int(round(($slice + 1) * $size)) - 1}]]
            set x 0
            set y 0
            foreach member $members {
                incr x [lindex $member 0]
                incr y [lindex $member 1]
            }
            set x [expr {$x / [llength $members]}]
            set y [expr {$y / [llength $members]}]
            if {$slice == 0} {
                set target $gate
                set net $output
            } else {
                set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$slice"]
                set net [odb::dbNet_create $block "[$output getName]_copy_$slice"]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    set input [[$gate findITerm $pin] getNet]
                    if {$input ne "NULL"} {
                        [$target findITerm $pin] connect $input
                    }
                }
                [$target findITerm GCLK] connect $net
                foreach member $members {
                    set iterm [lindex $member 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $target setLocation $x $y
            $target setPlacementStatus PLACED
        }
        incr split
    }
    puts "$split clock gates split into $copies more copies"
}

split_clock_gates 60.0

# ---- leaf clusters
# In top-signoff-1 a leaf buffer drove 20 sinks, one of them 44 um away,
# and its clock pins reached 224 ps of slew at TT against 60 ps. The top's
# leaf clusters are held to 20 um across.
set tree_options {-sink_clustering_max_diameter 20}

# ---- buffers along long branches
# In trials on top-route-9's placement (run top-cts-4), buffers every 40 um
# along the tree's branches brought every register within 47 ps of the mean
# at FF, where 45 had been outside.
lappend tree_options -distance_between_buffers 40

# ---- delay cells for the hold repair that follows the tree
source flow/hayle_gemm/hold_cells.tcl

# ---- balancing after the tree, run by the clock-tree stage
source flow/hayle_gemm/balance.tcl

# ============================================================================
# Balancing again on global-route parasitics
# ============================================================================
# The balancing above works on placement parasitics, which read the long
# clock wires short. In top-route-10 the registers of the core clock stood
# within 47 ps of their mean at both corners after this stage, and on its
# global route 1,554 of 14,970 were further off at SS (standard deviation
# 28.9 ps against 10.7 ps). Balanced again on the global route in a trial
# (top-grt-1), 26 were. Before the stage is saved, the design is therefore
# routed globally, with the global-route stage's layers, and balanced again,
# the changed nets being routed after each round. This follows the stage's
# repair: a repair after such edits in one session stops on EST-0104
# (inconsistent parasitics state), as the global-route stage did in
# top-route-11. The global-route stage routes the design afresh.
rename save_stage save_stage_plain
proc save_stage {name} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.10
    pin_access
    global_route -allow_congestion
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    global_route -start_incremental
    balance_level g {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    check_placement -verbose
    global_connect
    save_stage_plain $name
}

