# ============================================================================
# floorplan.tcl
# Die, tile rows, SRAM columns and edge pins of the top
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl

read_libraries slow
read_db $build/2_scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {
        string compare -nocase [$a getName] [$b getName]}}} $found]
}

# ============================================================================
# Die
# ============================================================================
# The die is a multiple of the 40 um bump pitch, and its height an odd
# multiple, so the mirrored north row sits under the same bump nets as the
# south row. Rows cover the whole die and are cut at the macros.
set die_width  320.0
set die_height 280.0
set bump_pitch 40.0
set row_height 0.27

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width [expr {floor($die_height / $row_height) * $row_height}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Tiles
# ============================================================================
# Tiles repeat every two bump pitches. Tiles 0 to 3 form the south row at
# y = 0 in R0, tiles 4 to 7 the north row against the top edge in MX, so
# every tile's pin edge faces the spine. Each tile is centred in its pitch.
set tile_pitch [expr {2 * $bump_pitch}]
set tiles [instances_of hayle_tile]
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set tile_offset [expr {($tile_pitch - $tile_width) / 2}]

# The north row reaches above the last whole row of the core, where
# place_macro refuses it, so it takes the x of its south twin, which
# place_macro has put on the tracks, and is placed in the database.
set index 0
foreach tile $tiles {
    set column [expr {$index % 4}]
    if {$index < 4} {
        place_macro -macro_name [$tile getName] \
            -location [list [expr {$column * $tile_pitch + $tile_offset}] 0] -orientation R0
    } else {
        set twin [lindex $tiles $column]
        $tile setOrient MX
        $tile setLocation [[$twin getBBox] xMin] [um [expr {$die_height - $tile_height}]]
        $tile setPlacementStatus FIRM
    }
    incr index
}
set spine_low  $tile_height
set spine_high [expr {$die_height - $tile_height}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
puts [format "spine from %.2f to %.2f um" $spine_low $spine_high]

# ============================================================================
# SRAM columns
# ============================================================================
# The nine SRAMs stand in seven columns across the middle of the spine. The
# partial pair sits westmost, beside the result unit, with its pins facing
# west. Code banks and the activation and table memories follow as mirrored
# pairs whose pin edges face a shared 16 um channel, so each pair's interface
# logic sits between them. A 256x64 pair is stacked in one column. SRAMs are
# found by master and given their roles by the unit that holds them. With
# 10 um channels, global routing overflowed on M4 in the channel between the
# activation and table memories, which carries the pins of three SRAMs.
set wide   [instances_of fakeram_256x128]
set narrow [instances_of fakeram_256x64]

proc with_unit {instances word} {
    set found {}
    foreach inst $instances {
        if {[string match "*${word}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set code       [with_unit $wide code]
set activation [with_unit $wide activation]
set table      [with_unit $narrow table]
set partial    [with_unit $narrow partial]
if {[llength $code] != 4 || [llength $activation] != 1 || [llength $table] != 2 || [llength $partial] != 2} {
    error "SRAM roles not found: [llength $code] code, [llength $activation] activation,\
        [llength $table] table, [llength $partial] partial"
}

set sram_width  [expr {[[[lindex $wide 0] getMaster] getWidth] / double($dbu)}]
set wide_height [expr {[[[lindex $wide 0] getMaster] getHeight] / double($dbu)}]
set narrow_height [expr {[[[lindex $narrow 0] getMaster] getHeight] / double($dbu)}]
set pin_channel 16.0
set stack_gap   [expr {$wide_height - 2 * $narrow_height}]
set sram_low    [expr {$spine_middle - $wide_height / 2}]

# Each column lists its SRAMs from south to north and its orientation:
# R0 keeps the pins on the west edge, MY turns them east.
set columns [list \
    [list 50.0  R0 $partial] \
    [list 74.0  MY [list [lindex $code 0]]] \
    [list [expr {74.0 + $sram_width + $pin_channel}] R0 [list [lindex $code 1]]] \
    [list 126.0 MY [list [lindex $code 2]]] \
    [list [expr {126.0 + $sram_width + $pin_channel}] R0 [list [lindex $code 3]]] \
    [list 178.0 MY $activation] \
    [list [expr {178.0 + $sram_width + $pin_channel}] R0 $table]]

foreach column $columns {
    lassign $column x orientation stack
    set y $sram_low
    foreach sram $stack {
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + [[$sram getMaster] getHeight] / double($dbu) + $stack_gap}]
    }
}

# ============================================================================
# Edge pins
# ============================================================================
# Pins sit on M4 inside the spine's span of each side edge, since the tiles
# block M1 to M5 above and below it. Streams use the west edge and the
# AHB-Lite slave, interrupt and scan ports the east edge. Each edge has its
# clock and reset in the middle.
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc place_edge {names x middle pitch} {
    set start [expr {$middle - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer M4 \
            -location [list $x [expr {$start + $index * $pitch}]] \
            -pin_size {0.48 0.024} -force_to_die_boundary
        incr index
    }
}

proc with_middle {names middle} {
    set half [expr {[llength $names] / 2}]
    return [concat [lrange $names 0 [expr {$half - 1}]] $middle [lrange $names $half end]]
}

set west [concat \
    {m_res_tvalid m_res_tready m_res_tlast} [bits m_res_tdata 0 127] \
    {s_param_tvalid s_param_tready s_param_tlast} [bits s_param_tuser 0 1] [bits s_param_tdata 0 127] \
    {s_code_tvalid s_code_tready s_code_tlast} [bits s_code_tdata 0 255]]
place_edge [with_middle $west {core_clk core_rst_n}] 0 $spine_middle 0.144

set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
        incr scan_ports
    }
}
set east [concat \
    {hsel hwrite hmastlock hready hreadyout hresp irq} \
    [bits haddr 0 11] [bits htrans 0 1] [bits hsize 0 2] [bits hburst 0 2] [bits hprot 0 3] \
    [bits hwdata 0 31] [bits hrdata 0 31] \
    {scan_en test_mode} [bits scan_in 0 [expr {$scan_ports - 1}]] \
    [bits scan_out 0 [expr {$scan_ports - 1}]]]
place_edge [with_middle $east {fabric_clk fabric_rst_n}] $die_width $spine_middle 0.288

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place on an edge"
    }
}

# ============================================================================
# Taps and end caps
# ============================================================================
# Rows are cut 2 um around every macro, which also clears the channels
# between tiles.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

save_stage 3_floorplan
