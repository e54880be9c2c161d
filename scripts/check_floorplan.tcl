# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================
# Reads LEVEL's placed database in OpenROAD. CASE names a Tcl file that is
# sourced after the database is read, to show that a bad layout fails. A
# figure that misses its target is forgiven only while signoff/pending lists
# its key (LEVEL:floorplan_NAME) with the reason.
suppress_message STA 1212
source flow/scripts/load.tcl

read_db $build/6_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set results {}
proc judge {name ok detail} {
    global results
    lappend results [list $name $ok $detail]
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# ============================================================================
# Utilization
# ============================================================================
# Cells and taps over the core less the macros, as the placement check counts
# it. The tile is sized for 56% at placement; up to 60% is accepted. The
# top's spine has no target of its own beyond legal placement.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set core_area [expr {$core_area - $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "hayle_tile"} {
    judge utilization [expr {$utilization <= 60.0}] [format "%.1f%% of the core" $utilization]
} else {
    judge utilization [expr {$utilization <= 70.0}] [format "%.1f%% of the spine" $utilization]
}

# ============================================================================
# Outline
# ============================================================================
if {$level eq "hayle_tile"} {
    set ratio [expr {$die_height / $die_width}]
    judge outline [expr {$die_width <= 80.0 && $ratio >= 0.99 && $ratio <= 1.1}] \
        [format "%.3f x %.3f um, height %.3f times the width" $die_width $die_height $ratio]
} else {
    set multiple [expr {$die_height / 40.0}]
    set odd [expr {abs($multiple - round($multiple)) < 1e-6 && int(round($multiple)) % 2 == 1}]
    set whole [expr {abs($die_width / 40.0 - round($die_width / 40.0)) < 1e-6}]
    judge die_height [expr {$odd && $whole}] \
        [format "%.1f x %.1f um, height %.3f bump pitches" $die_width $die_height $multiple]
}

# ============================================================================
# Keep-outs
# ============================================================================
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

if {$level eq "hayle_tile"} {
    # A third of M6 is banded for the top, and no tile power crosses a band.
    set bands {}
    set banded 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend bands $box
        set banded [expr {$banded + [microns [$box getDY]]}]
    }
    set share [expr {$banded / $die_height}]
    set crossings 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
                foreach band $bands {
                    if {[overlaps $wire $band]} {
                        incr crossings
                    }
                }
            }
        }
    }
    judge m6_bands [expr {abs($share - 1.0 / 3) < 0.03 && $crossings == 0}] \
        [format "%d bands, %.1f%% of the height, %d straps inside" [llength $bands] [expr {100 * $share}] $crossings]
} else {
    # No cell within 2 um of a macro, and no top strap below M7 over a tile.
    set halo [expr {round(2.0 * $dbu) - 1}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set crowded 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
                incr crowded
            }
        }
    }
    judge macro_halo [expr {$crowded == 0}] "$crowded cells within 2 um of a macro"

    set low_straps 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getRoutingLevel] >= 7} continue
                foreach macro $macros {
                    if {[[$macro getMaster] getName] eq "hayle_tile" && [overlaps $wire [$macro getBBox]]} {
                        incr low_straps
                    }
                }
            }
        }
    }
    judge tile_straps [expr {$low_straps == 0}] "$low_straps top straps below M7 over tiles"
}

# ============================================================================
# Pin sides
# ============================================================================
proc side_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [side_of $bterm]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict incr layers $layer
    if {$level eq "hayle_tile"} {
        set wanted north
    } elseif {[regexp {^(s_|m_)|^core_} $name]} {
        set wanted west
    } else {
        set wanted east
    }
    if {$side ne $wanted} {
        lappend misplaced "$name on the $side edge"
    }
}
judge pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 4], layers $layers"

# ============================================================================
# Macro orientation
# ============================================================================
if {$level eq "hayle_gemm"} {
    set wrong {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "hayle_tile"} {
            lappend tiles $inst
            if {[$box yMin] == [$die yMin]} {
                set wanted R0
            } elseif {[$box yMax] == [$die yMax]} {
                set wanted MX
            } else {
                set wanted "a row edge"
            }
            if {[$inst getOrient] ne $wanted} {
                lappend wrong "[$inst getName] [$inst getOrient]"
            }
            # Centres sit at 40 + 80k um, within the 0.05 um that track
            # alignment moves them.
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set offset [expr {fmod($centre - 40.0, 80.0)}]
            if {min($offset, 80.0 - $offset) > 0.05} {
                lappend wrong "[$inst getName] off the tile pitch"
            }
        } elseif {[string match fakeram* $master]} {
            # Pins are on the master's west edge: R0 faces them west, MY east.
            # Every east-facing SRAM must see a west-facing one across a channel
            # of at most 12 um.
            if {[$inst getOrient] ni {R0 MY}} {
                lappend wrong "[$inst getName] [$inst getOrient]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]] || [$inst getOrient] ne "MY"} continue
        set edge [[$inst getBBox] xMax]
        set faced 0
        foreach other [$block getInsts] {
            if {![string match fakeram* [[$other getMaster] getName]] || [$other getOrient] ne "R0"} continue
            set gap [expr {[[$other getBBox] xMin] - $edge}]
            if {$gap > 0 && $gap <= round(12.0 * $dbu)} {
                set faced 1
            }
        }
        if {!$faced} {
            lappend wrong "[$inst getName] faces no pair"
        }
    }
    judge macro_orientation [expr {![llength $wrong]}] \
        "[llength $tiles] tiles; [llength $wrong] wrong [lrange $wrong 0 3]"
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from its scan input through SI and QN to its scan
# output, across a tile by the tile's own chain of the same pins. It holds at
# most 500 flops of one clock, and every scan flop is on a chain.
read_libraries slow
set_parasitics
read_sdc [file normalize constraints/$level.sdc]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# The next link of a chain from a net: a flop's SI, a block's scan input
# or the chain's scan output, also behind port and repair buffers.
proc next_link {net out {depth 0}} {
    if {$net eq "NULL" || $depth > 4} {
        return {}
    }
    if {[$out getNet] eq $net} {
        return [list end $net]
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        set pin  [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
            return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
            return [list block [$inst findITerm "scan_out\[$inner\]"]]
        }
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            lappend buffers $inst
        }
    }
    foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [next_link [$iterm getNet] $out [expr {$depth + 1}]]
                if {$found ne {}} {
                    return $found
                }
            }
        }
    }
    return {}
}

set chained 0
set faults {}
set longest 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set out [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set ended 0
    while {$length <= 10000} {
        lassign [next_link $net $out] kind object
        if {$kind eq "end"} {
            set ended 1
            break
        } elseif {$kind eq "block"} {
            set net [$object getNet]
            set length 0
            set clocks {}
        } elseif {$kind eq "flop"} {
            incr length
            incr chained
            foreach clock [get_property [get_pins "[$object getName]/CLK"] clocks] {
                dict set clocks [get_full_name $clock] 1
            }
            set net [[$object findITerm QN] getNet]
        } else {
            break
        }
    }
    set longest [expr {max($longest, $length)}]
    if {!$ended} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length > 500} {
        lappend faults "chain $chain holds $length flops"
    }
    if {[dict size $clocks] > 1} {
        lappend faults "chain $chain mixes [dict keys $clocks]"
    }
}
if {$chained != $scan_flops} {
    lappend faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
judge scan_chains [expr {![llength $faults]}] \
    "$chained of $scan_flops flops chained, longest $longest; [lrange $faults 0 3]"

# ============================================================================
# Routing layers
# ============================================================================
# No pin, strap or obstruction goes above the limits' top layers, and the
# flow's own routing setting agrees with them.
proc limit_layer {key} {
    global level
    set text [read [open signoff/$level.limits.toml]]
    regexp "\\n$key *= *\"(M\\d)\"" $text -> layer
    return $layer
}
set top_signal [[$tech findLayer [limit_layer top_layer]] getRoutingLevel]
set top_supply [[$tech findLayer [limit_layer top_supply_layer]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
            if {[$layer getRoutingLevel] > $limit} {
                lappend above "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] > $top_supply} {
                lappend above "[$net getName] strap on [[$wire getTechLayer] getName]"
            }
        }
    }
}
set settings [read [open flow/$level/config.mk]]
regexp {MAX_ROUTING_LAYER *= *(M\d)} $settings -> flow_layer
if {![info exists flow_layer] || $flow_layer ne [limit_layer top_layer]} {
    lappend above "flow routes to [expr {[info exists flow_layer] ? $flow_layer : {no set layer}}]"
}
judge routing_layers [expr {![llength $above]}] \
    "top [limit_layer top_layer], supply [limit_layer top_supply_layer]; [llength $above] above [lrange $above 0 3]"

# ============================================================================
# Verdict
# ============================================================================
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
}
set failed 0
foreach result $results {
    lassign $result name ok detail
    if {$ok} {
        set verdict PASS
    } elseif {"$level:floorplan_$name" in $pending} {
        set verdict PENDING
    } else {
        set verdict FAIL
        incr failed
    }
    puts [format "%-8s %-18s %s" $verdict $name $detail]
}
if {$failed} {
    puts "floorplan check of $level: $failed failed"
    exit 1
}
puts "floorplan check of $level: passed"
