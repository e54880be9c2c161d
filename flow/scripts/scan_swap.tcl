# ============================================================================
# scan_swap.tcl
# Replace every plain flip-flop by its scan twin
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl

# ---- netlist
read_physical
read_libraries slow
read_verilog $build/1_synth.v
link_design $level

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---- swap
# DFFHQN and SDFH share CLK, D and QN, but odb swaps only masters with equal
# pin lists, so each flop is rebuilt under its own name. The asynchronous
# flops of the reset synchronizers have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# ---- cell count
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cells
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
}
puts [format "cells %d, standard cell area %.1f um2" $cells $area]

save_stage 2_scan
