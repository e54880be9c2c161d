# ============================================================================
# floorplan.tcl
# Tile outline, spine-edge pins, M6 bands, taps and lane columns
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl

read_libraries slow
read_db $build/2_scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ============================================================================
# Outline
# ============================================================================
# The outline is sized from the cell area at 56% utilization. Repair during
# placement removed about as much buffering as it added in the first runs,
# so the scan netlist's area stands for the placed area. A square tile is
# kept up to the widest that fits the 80 um tile pitch with a 1.2 um
# channel, and a larger tile grows in y up to 1.1 times its width. Widths
# snap to 0.432 um (sites and M5 tracks), heights to the 0.27 um row.
set utilization 0.56
set tile_pitch  80.0
set channel     1.2
set margin_x    0.216
set margin_y    0.27

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_needed [expr {$cell_area / $utilization}]

set width_limit [snap_down [expr {$tile_pitch - $channel}] 0.432]
set side [expr {sqrt($core_needed)}]
set core_width [expr {min([snap_up $side 0.432], $width_limit - 2 * $margin_x)}]
set core_height [snap_up [expr {$core_needed / $core_width}] 0.27]
set height_limit [snap_down [expr {1.1 * ($core_width + 2 * $margin_x)}] 0.27]
set tile_width  [expr {$core_width + 2 * $margin_x}]
set tile_height [expr {min($core_height + 2 * $margin_y, $height_limit)}]
set core_height [expr {$tile_height - 2 * $margin_y}]

set planned_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "cell area %.1f um2" $cell_area]
puts [format "tile %.3f x %.3f um, expected utilization %.1f%%" \
    $tile_width $tile_height [expr {100 * $planned_utilization}]]
if {$planned_utilization > $utilization + 0.005} {
    puts "Warning: the cells need more than the 80 um pitch holds at 56%"
}

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $tile_width $tile_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$tile_width - $margin_x}] [expr {$tile_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Spine-edge pins
# ============================================================================
# The north edge faces the spine in the R0 row, and the MX row turns it to
# the south. Pins sit on M5, four tracks apart, in groups of one lane each
# with the control and clock group in the middle. A lane group holds its own
# codes and a quarter of each shared bus, so that the wiring into the lane
# columns below is spread evenly. Scan pins of chain k are spread along the
# edge in chain order, which the stitching uses to give each chain its strip.
set lanes 4
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc lane_group {lane} {
    set group [bits bin_codes [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend group {*}[bits table_levels [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    lappend group {*}[bits outlier_weights [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend group {*}[bits result_data [expr {10 * $lane}] [expr {10 * $lane + 9}]]
    return $group
}

set control_group [concat \
    [bits bin_act_even 0 7] [bits bin_act_odd 0 7] \
    {bin_valid group_swap group_first group_last group_outlier_seed} \
    {table_valid} [bits table_lane 0 1] [bits table_scale 0 2] \
    {outlier_weight_valid} [bits outlier_weight_lane 0 1] \
    {outlier_act_valid} [bits outlier_act_index 0 2] [bits outlier_act 0 7] \
    {clear result_valid} [bits result_lane 0 1] \
    {rst_n scan_en test_mode}]

set half [expr {[llength $control_group] / 2}]
set data_order [concat \
    [lane_group 0] [lane_group 1] \
    [lrange $control_group 0 [expr {$half - 1}]] {clk} [lrange $control_group $half end] \
    [lane_group 2] [lane_group 3]]

set chains 10
set stride [expr {[llength $data_order] / $chains}]
set pin_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend pin_order "scan_in\[$chain\]"
    lappend pin_order {*}[lrange $data_order [expr {$chain * $stride}] [expr {($chain + 1) * $stride - 1}]]
    lappend pin_order "scan_out\[$chain\]"
}
lappend pin_order {*}[lrange $data_order [expr {$chains * $stride}] end]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $pin_order} {
        error "port [$bterm getName] has no place on the spine edge"
    }
}

# Pins take M5 tracks (0.048 um) four tracks apart, and keep
# 0.1 um clear of the M5 strap pairs of the power grid (grid.tcl). In the
# first routed tile the pins stood on the straps' tracks, so that the
# straps stopped two rows short of the core's top and the three rows under
# the pin strip reached the grid through 3 via stacks in place of 15
# (IR drop of 18.5% in run tile-signoff-2). The pins are centred on the
# free slots.
source flow/hayle_tile/grid.tcl
set pin_pitch 0.192
set pin_width 0.024
set clearance 0.1
set pairs [m5_strap_pairs $margin_x [expr {$tile_width - $margin_x}]]
set slots {}
set last -1.0
for {set x 0.252} {$x < $tile_width - 0.24} {set x [expr {$x + 0.048}]} {
    if {$x - $last < $pin_pitch - 1e-6} continue
    set free 1
    foreach pair $pairs {
        lassign $pair low high
        if {$x + $pin_width / 2 > $low - $clearance && $x - $pin_width / 2 < $high + $clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend slots $x
        set last $x
    }
}
set spare [expr {[llength $slots] - [llength $pin_order]}]
if {$spare < 0} {
    error "the spine edge has [llength $slots] free pin slots for [llength $pin_order] pins"
}
set first [expr {$spare / 2}]
puts [format "%d pins on %d free slots, from %.3f to %.3f um" [llength $pin_order] \
    [llength $slots] [lindex $slots $first] [lindex $slots [expr {$first + [llength $pin_order] - 1}]]]
set index $first
foreach name $pin_order {
    place_pin -pin_name $name -layer M5 \
        -location [list [lindex $slots $index] $tile_height] \
        -pin_size [list $pin_width 0.48] -force_to_die_boundary
    incr index
}

# ============================================================================
# M6 bands kept for the top
# ============================================================================
# A third of M6 is left to the top, as 3.84 um bands every 11.52 um (60 of
# each 180 tracks). The tile's M6 power straps sit in pairs every 5.76 um
# and each band fills every other gap between pairs, so the power grid reads
# the strap offset back from the bands.
set m6 [[ord::get_db_tech] findLayer M6]
set band_period 11.52
set band_width  3.84
# The bands are placed so that the top strap pair sits 1 um under the
# core's top edge. With the first band at 2.296 um the top pair stood at
# 81.6 um, and the rows under the pin strip, which hold the busiest logic,
# drew their current 4 um along the M5 straps (IR drop 1.15% on VDD in run
# tile-signoff-3).
set top_pair   [expr {$tile_height - $margin_y - 1.0}]
set band_first [expr {fmod($top_pair - 5.76 + 1.296, $band_period)}]
set x_low  0
set x_high [expr {round($tile_width * $dbu)}]
for {set low $band_first} {$low + $band_width <= $tile_height} {set low [expr {$low + $band_period}]} {
    odb::dbObstruction_create $block $m6 $x_low [expr {round($low * $dbu)}] \
        $x_high [expr {round(($low + $band_width) * $dbu)}]
}

# ============================================================================
# Taps and end caps
# ============================================================================
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# ============================================================================
# Decaps under the control pins
# ============================================================================
# Timing-driven placement builds the broadcast trees of the control group
# from BUFx5 to BUFx10 buffers and packs them into the top rows under their
# pins. There they drew about 11 times the tile's mean current density, and
# the static drop reached 0.81% on VDD and 0.84% on VSS in run
# tile-signoff-4 (limit 0.6%), most of it along the rails between strap
# pairs. Decaps fill the middle of each gap between M5 strap pairs in the
# top rows of that stretch, so the trees spread out and sit within 1.4 um of
# a strap pair. A partial placement blockage would act in global placement
# only, since legalization treats it as a full one and empties the stretch.
set decap_margin 10.8
set decap_rows   12
set decap_span   2
set decap_master [$db findMaster DECAPx10_ASAP7_75t_R]
set decap_width  [$decap_master getWidth]

set control_low  $tile_width
set control_high 0.0
foreach name [concat $control_group {clk}] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set control_low  [expr {min($control_low, [$box xMin] / double($dbu))}]
    set control_high [expr {max($control_high, [$box xMax] / double($dbu))}]
}
set decap_low  [expr {$control_low - $decap_margin}]
set decap_high [expr {$control_high + $decap_margin}]

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set decap_bottom [expr {[$core yMax] - $decap_rows * $row_height}]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend fixed [$inst getBBox]
    }
}

set decaps 0
foreach left [lrange $pairs 0 end-1] right [lrange $pairs 1 end] {
    set centre [expr {round(([lindex $left 1] + [lindex $right 0]) / 2 * $dbu)}]
    if {$centre < $decap_low * $dbu || $centre > $decap_high * $dbu} continue
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $decap_bottom} continue
        set site_width [[$row getSite] getWidth]
        set x [expr {$centre - $decap_span * $decap_width / 2 - [$row_box xMin]}]
        set x [expr {[$row_box xMin] + $x / $site_width * $site_width}]
        for {set slot 0} {$slot < $decap_span} {incr slot} {
            set clear 1
            foreach box $fixed {
                if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
                    [$box xMin] < $x + $decap_width && [$box xMax] > $x} {
                    set clear 0
                    break
                }
            }
            # Locked, not fixed, since the ECO's filler removal takes every
            # spacer cell that is not locked.
            if {$clear} {
                set decap [odb::dbInst_create $block $decap_master "spine_decap_$decaps"]
                $decap setOrient [$row getOrient]
                $decap setLocation $x [$row_box yMin]
                $decap setPlacementStatus LOCKED
                incr decaps
            }
            incr x $decap_width
        }
    }
}
puts [format "%d decaps from %.2f to %.2f um, %d rows deep" $decaps $decap_low $decap_high $decap_rows]

# ============================================================================
# Lane columns
# ============================================================================
# The four lanes are placed as four columns under their pin groups, so that
# the bins' clock buffers spread along the columns. The input registers and
# the drain take a strip along the spine edge, between the pins and the
# lanes, sized at 1.5 times their share of the cell area, since the strip
# also takes the port buffers and legalization failed at an even share. Each
# column is a fence for the cells of one lane instance, found by name.
set lane_cells {}
set lane_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_lane)/} [$inst getName] -> lane]} {
        dict lappend lane_cells $lane $inst
        set master [$inst getMaster]
        set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set lane_keys [lsort -dictionary [dict keys $lane_cells]]
if {[llength $lane_keys] != $lanes} {
    puts "Warning: found [llength $lane_keys] lane instances, so no lane columns are set"
} else {
    set core [$block getCoreArea]
    set shared_share [expr {1.0 - $lane_area / $cell_area}]
    set strip_height [snap_up [expr {1.5 * $core_height * $shared_share}] 0.27]
    set column_top [expr {[$core yMax] - round($strip_height * $dbu)}]
    set column_width [snap_down [expr {$core_width / $lanes}] 0.054]
    puts [format "shared strip %.2f um, lane columns %.2f x %.2f um" \
        $strip_height $column_width [expr {$core_height - $strip_height}]]
    set index 0
    foreach lane $lane_keys {
        set region [odb::dbRegion_create $block "lane_$index"]
        odb::dbBox_create $region \
            [expr {round(($margin_x + $index * $column_width) * $dbu)}] [$core yMin] \
            [expr {round(($margin_x + ($index + 1) * $column_width) * $dbu)}] $column_top
        set group [odb::dbGroup_create $region "lane_$index"]
        foreach inst [dict get $lane_cells $lane] {
            $group addInst $inst
        }
        puts "lane column $index: $lane, [llength [dict get $lane_cells $lane]] cells"
        incr index
    }
}

save_stage 3_floorplan
