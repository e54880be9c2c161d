# ============================================================================
# targets_bad_top.tcl
# Top with a wide tile channel and an even die height
# ============================================================================
# Reads ODB in OpenROAD and writes the copy to COPY.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- east tile of the south row moved 12 um east
set east NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hayle_tile"} continue
    set box [$inst getBBox]
    if {$east eq "NULL" || [$box yMin] < [[$east getBBox] yMin] ||
        ([$box yMin] == [[$east getBBox] yMin] && [$box xMin] > [[$east getBBox] xMin])} {
        set east $inst
    }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 12 * $dbu}] $y

# ---- die one bump pitch taller
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 40 * $dbu}]]

file mkdir [file dirname $::env(COPY)]
write_db $::env(COPY)
puts "moved [$east getName] 12 um east, die height [expr {[$die dy] / double($dbu) + 40}] um"
