# ============================================================================
# floorplan_bad_tile.tcl
# Tile with a pin off the spine edge and two chains joined
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- result_valid moved to the west edge
set bpin [lindex [[$block findBTerm result_valid] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
}
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 [expr {20 * $dbu}] \
    [expr {round(0.48 * $dbu)}] [expr {20 * $dbu + 24}]

# ---- chain 1 hung behind chain 0
set tail [[$block findBTerm "scan_out\[0\]"] getNet]
foreach iterm [[[$block findBTerm "scan_in\[1\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $tail
    }
}
