# ============================================================================
# pdn.tcl
# Tile power grid with M6 power pins
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl

read_libraries slow
read_db $build/3_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- strap offset from the M6 bands
# Each band fills the gap above one strap pair, 0.624 um clear of both
# pairs, so the first pair starts 1.296 um below the lowest band.
set band_low {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend band_low [expr {[$box yMin] / double($dbu)}]
}
set band_low [lindex [lsort -real $band_low] 0]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset [expr {fmod($band_low - 1.296 - $core_low + 5.76, 5.76)}]
puts [format "M6 strap pairs from %.3f um above the core edge" $m6_offset]

# ---- grid
# The M6 straps are the tile's only supply pins. The top's M7 straps cross
# all of them, and the tile is fed nowhere else.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source flow/hayle_tile/grid.tcl
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset $m6_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# ---- reach of the M5 straps
# Every M5 strap must reach the last rail of its net under the pin strip,
# that is within a row and a bit of the core's top edge. A strap that stops
# short leaves the top rows on a few via stacks.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set straps 0
set short {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box getDY] < 10 * $dbu} continue
            incr straps
            if {[$box yMax] / double($dbu) < $core_top - 0.3} {
                lappend short [format "%s at x %.3f ends at %.3f um" [$net getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
if {[llength $short] > 0} {
    error "[llength $short] of $straps M5 straps stop short of the core's top ($core_top um): [lrange $short 0 4]"
}
puts "all $straps M5 straps reach the top rows"

save_stage 4_pdn
