# ============================================================================
# port_buffers.tcl
# A buffer in front of every output port that has none
# ============================================================================
# Stitching joins the last flop of each chain straight to its scan output,
# after buffer_ports has run. Each output port whose driver is not a buffer
# gets a BUFx2 beside its driver, placed but not yet legal.
proc buffer_bare_outputs {block} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set name "[regsub -all {[\[\]]} [$bterm getName] _]port_buffer"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        $bterm disconnect
        $bterm connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "$count output ports buffered"
    return $count
}
