# ============================================================================
# check_targets.tcl
# Routed design against the targets that sign-off leaves out
# ============================================================================
# The tile's clock skew is measured at each corner in a session of its own,
# which this script starts on itself with SKEW_CORNER set, because OpenSTA
# reports a pin's arrival over every loaded corner at once.
set script [file normalize [info script]]
cd [file dirname $script]/..

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting LEVEL ""]
if {$level ni {hayle_tile hayle_gemm}} {
    puts "target check: LEVEL must be hayle_tile or hayle_gemm"
    exit 2
}
set ::env(LEVEL) $level
set ::env(BUILD) [setting BUILD build/flow/$level]
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set odb        [setting ODB build/flow/$level/10_final.odb]
set tile_odb   [setting TILE_ODB build/flow/hayle_tile/10_final.odb]
set signoff    [setting TILE_SIGNOFF build/signoff/hayle_tile]
set skew_odb   [setting SKEW_ODB $signoff/layout/final.odb]
set parasitics [setting TILE_PARASITICS $signoff/parasitics]
set skew_mode  [setting SKEW_MODE func]
set logs       [setting LOGS build/targets]
set skew_limit [setting TILE_SKEW_LIMIT_PS 80]
if {$skew_limit > 80} {
    puts "target check: the skew limit inside a tile is 80 ps at most"
    exit 2
}

suppress_message STA 1212
source flow/scripts/load.tcl
file mkdir $logs

proc load_count {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            incr count [expr {[[$edges next] role] eq "wire"}]
        }
        $edges finish
    }
    return $count
}

# Drivers without parasitics, from OpenSTA's listing. A driver whose net has
# no load, such as an unused input port, needs none and is left out.
proc unannotated_drivers {listing} {
    set stream [open $listing]
    set lines [split [string trimright [read $stream]] "\n"]
    close $stream
    set found {}
    set section ""
    foreach line $lines {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            set section whole
        } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$section eq "partial" || $pin eq "NULL" || [load_count $pin]} {
                lappend found $name
            }
        } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {$line ne ""} {
            error "unparsed line in $listing: $line"
        }
    }
    return $found
}

# ============================================================================
# Clock skew of the tile at one corner
# ============================================================================
# The child session reads the routed tile as sign-off exported it, since the
# parasitics were extracted from that copy and name its nets as it does. It
# prints the spread of register clock arrivals, each taken midway between
# early and late so that the derates do not widen it.
if {[info exists ::env(SKEW_CORNER)]} {
    set corner $::env(SKEW_CORNER)
    set spef $parasitics/[dict get {slow SS fast FF} $corner].spef
    foreach file [list $skew_odb $spef] {
        if {![file readable $file]} {
            puts "SKEW_ERROR $file is missing"
            exit 2
        }
    }
    read_libraries $corner
    read_db $skew_odb

    # ---- parasitics
    # A flat layout keeps slashes inside its names, so its SPEF divides paths
    # with another character. OpenROAD must split names at that one instead.
    set stream [open $spef]
    set header [read $stream 2000]
    close $stream
    if {![regexp -line {^\*DIVIDER (\S)$} $header -> divider]} {
        puts "SKEW_ERROR no divider in the header of $spef"
        exit 2
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /

    # ---- annotation
    set listing $logs/$level-$corner.annotation
    report_parasitic_annotation -report_unannotated > $listing
    if {[catch {unannotated_drivers $listing} unannotated]} {
        puts "SKEW_ERROR $unannotated"
        exit 2
    }
    if {[llength $unannotated]} {
        puts "SKEW_ERROR [llength $unannotated] loaded drivers without parasitics in $spef, such as [lindex $unannotated 0]"
        exit 2
    }

    # ---- constraints
    set ::env(SDC_MODE) $skew_mode
    set ::clock_tree_built 1
    read_sdc [file normalize constraints/hayle_tile.sdc]
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }

    # ---- register arrivals
    set arrivals {}
    set missing 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] ||
            abs($early) > 1e6 || abs($late) > 1e6} {
            incr missing
            continue
        }
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        puts "SKEW_ERROR no register of clk has an arrival"
        exit 2
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "SKEW %.2f %.2f %.2f %d %d %d" [expr {$high - $low}] $low $high [llength $arrivals] $missing \
        [llength [[ord::get_db_block] getInsts]]]
    exit 0
}

# ============================================================================
# Database
# ============================================================================
set results {}
proc judge {name verdict figure limit} {
    global results
    lappend results [list $verdict $name $figure $limit]
}

proc unmeasured {name reason} {
    judge $name FAIL "not measured" $reason
}

if {![file readable $odb]} {
    puts [format "%-4s %-14s %s" FAIL database "$odb is missing"]
    exit 2
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ============================================================================
# SLVT share
# ============================================================================
# Kit cells only. Taps (LEF class CORE WELLTAP), fill and decap (CORE SPACER)
# are left out, as is any master named TAPCELL, FILLER or DECAP.
proc census {block} {
    set kit 0
    set slvt 0
    set left_out {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_* $name]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr left_out [regsub {_ASAP7_75t_.*} $name {}]
            continue
        }
        incr kit
        incr slvt [string match *_ASAP7_75t_SL $name]
    }
    return [list $kit $slvt $left_out]
}

proc judge_share {name kit slvt} {
    if {!$kit} {
        unmeasured $name "no kit cells"
        return
    }
    set share [expr {100.0 * $slvt / $kit}]
    judge $name [expr {$share <= 25.0 ? "PASS" : "FAIL"}] \
        [format "%.1f%% (%d of %d)" $share $slvt $kit] "at most 25%"
}

lassign [census $block] kit slvt left_out
judge_share slvt_share $kit $slvt
set names {}
dict for {name count} $left_out {
    lappend names "$name $count"
}
puts "left out of the cell count: [join [lsort $names] {, }]"

if {$level eq "hayle_gemm"} {
    # Tiles count once for each instance, from the tile's own database.
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hayle_tile"} {
            lappend tiles $inst
        }
    }
    if {![file readable $tile_odb]} {
        unmeasured slvt_share_all "$tile_odb is missing"
    } else {
        set tile_db [odb::dbDatabase_create]
        odb::read_db $tile_db $tile_odb
        lassign [census [[$tile_db getChip] getBlock]] tile_kit tile_slvt
        set count [llength $tiles]
        judge_share slvt_share_all [expr {$kit + $count * $tile_kit}] [expr {$slvt + $count * $tile_slvt}]
    }
}

set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# ============================================================================
# Tile utilization, outline and clock skew
# ============================================================================
if {$level eq "hayle_tile"} {
    # Cells and taps over the core, without fill and decap. The tile was
    # sized for 56% from its placed cells, and this figure is reported only.
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    judge utilization NOTE [format "%.1f%% (%.0f of %.0f um2)" [expr {100.0 * $cell_area / $core_area}] \
        $cell_area $core_area] "56% planned"

    # ---- outline
    set ratio [expr {$die_height / $die_width}]
    judge outline [expr {$ratio <= 1.1 && $ratio >= 1 / 1.1 ? "PASS" : "FAIL"}] \
        [format "%.3f x %.3f um, height %.3f times width" $die_width $die_height $ratio] "at most 1.1 either way"

    # ---- skew at SS and FF
    foreach corner {slow fast} {
        set ::env(SKEW_CORNER) $corner
        set log $logs/$level-skew-$corner.log
        catch {exec openroad -no_splash -no_init -threads 1 -exit $script > $log 2>@1}
        unset ::env(SKEW_CORNER)
        set stream [open $log]
        set text [read $stream]
        close $stream
        if {![regexp -line {^SKEW (\S+) (\S+) (\S+) (\d+) (\d+) (\d+)$} $text -> skew low high registers missing cells]} {
            if {[regexp -line {^SKEW_ERROR (.*)$} $text -> reason]} {
                unmeasured skew_$corner $reason
            } else {
                unmeasured skew_$corner "no result in $log"
            }
        } elseif {$cells != [llength [$block getInsts]]} {
            unmeasured skew_$corner "$skew_odb has $cells instances, [file tail $odb] [llength [$block getInsts]]"
        } else {
            set figure [format "%.1f ps, arrivals %.1f to %.1f ps, %d registers" $skew $low $high $registers]
            if {$missing} {
                append figure ", $missing without arrival"
            }
            judge skew_$corner [expr {$skew <= $skew_limit && $missing == 0 ? "PASS" : "FAIL"}] $figure \
                "at most $skew_limit ps"
        }
    }
}

# ============================================================================
# Channels and die height of the top
# ============================================================================
if {$level eq "hayle_gemm"} {
    # Tiles stand in rows of equal y. Each channel is the gap between
    # neighbours in a row.
    set rows {}
    foreach inst $tiles {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set gaps {}
    dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            lassign [lindex $row [expr {$index - 1}]] - west_edge west
            lassign [lindex $row $index] east_edge - east
            lappend gaps [list [microns [expr {$east_edge - $west_edge}]] "$west to $east"]
        }
    }
    if {[llength $tiles] != 8 || ![llength $gaps]} {
        unmeasured channel "[llength $tiles] tiles in [dict size $rows] rows"
    } else {
        set gaps [lsort -real -index 0 $gaps]
        lassign [lindex $gaps end] widest pair
        lassign [lindex $gaps 0] narrowest
        judge channel [expr {$widest <= 12.0 && $narrowest >= 0 ? "PASS" : "FAIL"}] \
            [format "%.2f um, %s (least %.2f um)" $widest $pair $narrowest] \
            "at most 12 um, no overlap"
    }

    # ---- die height
    set pitch [expr {40 * $dbu}]
    set multiple [expr {[$die dy] / double($pitch)}]
    set odd [expr {[$die dy] % $pitch == 0 && ([$die dy] / $pitch) % 2 == 1}]
    judge die_height [expr {$odd ? "PASS" : "FAIL"}] [format "%.3f um, %.3f x 40 um" $die_height $multiple] \
        "odd multiple of 40 um"
}

# ============================================================================
# Verdict
# ============================================================================
set failed 0
foreach result $results {
    lassign $result verdict name figure limit
    puts [format "%-4s %-14s %-56s %s" $verdict $name $figure $limit]
    incr failed [expr {$verdict eq "FAIL"}]
}
if {$failed} {
    puts "target check of $level ([file tail $odb]): $failed failed"
    exit 1
}
puts "target check of $level ([file tail $odb]): passed"
