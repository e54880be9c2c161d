# ============================================================================
# targets_bad_tile.tcl
# Tile with too many SLVT cells and a tall outline
# ============================================================================
# Reads ODB in OpenROAD and writes the copy to COPY.
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# ---- a third of the logic cells swapped to SLVT
set cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        lappend cells $inst $stem
    }
}
set wanted [expr {[llength $cells] / 6}]
set swapped 0
foreach {inst stem} $cells {
    set master [$db findMaster ${stem}SL]
    if {$master eq "NULL" || $swapped >= $wanted} continue
    $inst swapMaster $master
    incr swapped
}

# ---- die 1.2 times as high as wide
set die [$block getDieArea]
set height [expr {round(1.2 * [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]

file mkdir [file dirname $::env(COPY)]
write_db $::env(COPY)
puts "swapped $swapped cells to SLVT, die height [expr {$height / double([$block getDbUnitsPerMicron])}] um"
