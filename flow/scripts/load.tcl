# ============================================================================
# load.tcl
# Views, parasitics and constraints of one level
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set build    $::env(BUILD)
set tile_views [file dirname $build]/hayle_tile/views

# ---- libraries by corner
# Liberty is read for every Vt flavour that synthesis used, at one corner.
proc read_libraries {corner} {
    global platform level tile_views
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {L R SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    if {$level eq "hayle_gemm"} {
        read_liberty $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty $tile_views/hayle_tile_$corner.lib
    }
}

# ---- slow and fast corners together
# Repair after the clock tree sees setup at SS and hold at FF in one session.
proc read_corner_libraries {} {
    global platform level tile_views
    define_corners slow fast
    foreach corner {slow fast} {
        set tag [dict get {slow SS fast FF} $corner]
        foreach vt {L R SL} {
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
            }
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        }
        if {$level eq "hayle_gemm"} {
            read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
            read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
            read_liberty -corner $corner $tile_views/hayle_tile_$corner.lib
        }
    }
}

proc read_physical {} {
    global platform level tile_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "hayle_gemm"} {
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $tile_views/hayle_tile.lef
    }
}

# ---- parasitic estimate
# Clock nets are estimated on M5 instead of the platform's average layer.
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# ---- one stage's database, ready for timing
proc open_stage {name {corner slow}} {
    global build level
    if {$corner eq "both"} {
        read_corner_libraries
    } else {
        read_libraries $corner
    }
    read_db $build/$name.odb
    set_parasitics
    read_sdc [file normalize constraints/$level.sdc]
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# ---- cells kept out of repair
# The platform's narrow cells crowd the pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates are placed by the scan step and the RTL.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
}
