# ============================================================================
# flat_timing.tcl
# Whole hierarchy timed flat at one mode and corner
# ============================================================================
# One mode (MODE) and corner (CORNER) a session, in sta. The tile's own
# constraints are never read, since the top's apply to the whole hierarchy.
# The environment may tighten the skew limits, never loosen them.
set script [file normalize [info script]]
cd [file dirname $script]/..

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode   [setting MODE ""]
set corner [setting CORNER ""]
if {$mode ni {func shift} || $corner ni {slow fast}} {
    puts "flat timing: MODE must be func or shift and CORNER slow or fast"
    exit 2
}
set tag [dict get {slow SS fast FF} $corner]

set tile_out     [setting TILE_OUT build/signoff/hayle_tile]
set top_out      [setting TOP_OUT build/signoff/hayle_gemm]
set tile_netlist [setting TILE_NETLIST $tile_out/layout/final.v]
set top_netlist  [setting TOP_NETLIST $top_out/layout/final.v]
set tile_spef    [setting TILE_SPEF $tile_out/parasitics/$tag.spef]
set top_spef     [setting TOP_SPEF $top_out/parasitics/$tag.spef]
set tile_lib     [setting TILE_LIB build/flow/hayle_tile/views/hayle_tile_$corner.lib]
set extra_sdc    [setting EXTRA_SDC ""]
set report       [setting REPORT build/flat_timing/$mode-$corner.rpt]

set skew_limit      [setting SKEW_LIMIT_PS 100]
set tile_skew_limit [setting TILE_SKEW_LIMIT_PS 80]
if {$skew_limit > 100 || $tile_skew_limit > 80} {
    puts "flat timing: skew limits are 100 ps across the hierarchy and 80 ps in a tile at most"
    exit 2
}

set results {}
proc judge {name ok detail} {
    global results
    lappend results [list [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc cannot_run {message} {
    global mode corner
    puts [format "%-6s %-12s %s" FAIL run $message]
    puts "flat timing $mode $corner: cannot run"
    exit 2
}

foreach file [concat $tile_netlist $top_netlist $tile_spef $top_spef $tile_lib $extra_sdc] {
    if {![file readable $file]} {
        cannot_run "$file is missing"
    }
}
file mkdir [file dirname $report] build/flat_timing/liberty

# ============================================================================
# Libraries
# ============================================================================
# The kit's Liberty of every Vt flavour at the corner, and the SRAMs' typical
# views, which the top's constraints derate at every corner.
#
# ICGx1's falling arc carries a condition that holds true once SE is tied
# high, and OpenSTA then drops the gate's default arc, so in shift mode no
# rising edge passes and every gated register goes unclocked. The sequential
# views are read from copies without that condition.
suppress_msg 1212
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
    }

    set name asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    set stream [open $nldm/$name]
    set text [read $stream]
    close $stream
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy build/flat_timing/liberty/$name
    set stream [open $copy.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $copy.[pid] $copy
    read_liberty $copy
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

# ============================================================================
# Parasitics of each level alone
# ============================================================================
# OpenSTA joins the outer and inner parts of a net that crosses a tile's
# edge, and reports no load as missing when one part has no parasitics. Each
# level is therefore checked alone first, in a session of its own, the top
# with the tile's timing view.
proc load_count {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            incr count [expr {[[$edges next] role] eq "wire"}]
        }
        $edges finish
    }
    return $count
}

# Drivers without parasitics, from OpenSTA's listing. A driver whose net has
# no load, such as an unused input port, needs none and is left out.
proc unannotated_drivers {listing} {
    set stream [open $listing]
    set lines [split [string trimright [read $stream]] "\n"]
    close $stream
    set found {}
    set section ""
    foreach line $lines {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            set section whole
        } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$section eq "partial" || $pin eq "NULL" || [load_count $pin]} {
                lappend found $name
            }
        } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {$line ne ""} {
            error "unparsed line in $listing: $line"
        }
    }
    return $found
}

if {[info exists ::env(PART)]} {
    if {$::env(PART) eq "tile"} {
        read_verilog $tile_netlist
        link_design -no_black_boxes hayle_tile
        read_spef $tile_spef
    } else {
        read_liberty $tile_lib
        read_verilog $top_netlist
        link_design -no_black_boxes hayle_gemm
        read_spef $top_spef
    }
    set listing [file rootname $report].$::env(PART).annotation
    report_parasitic_annotation -report_unannotated > $listing
    if {[catch {unannotated_drivers $listing} unannotated]} {
        puts "ALONE_ERROR $unannotated"
        exit 2
    }
    puts "ALONE [llength $unannotated] [lrange $unannotated 0 2]"
    exit 0
}

set alone {}
foreach part {tile top} {
    set ::env(PART) $part
    set log [file rootname $report].$part.log
    catch {exec sta -no_splash -threads 1 -exit $script > $log 2>@1}
    unset ::env(PART)
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {[regexp -line {^ALONE (\d+) ?(.*)$} $text -> count names]} {
        if {$count} {
            lappend alone "$count in the $part alone $names"
        }
    } elseif {[regexp -line {^ALONE_ERROR (.*)$} $text -> reason]} {
        cannot_run $reason
    } else {
        cannot_run "no result from the $part alone in $log"
    }
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
if {[catch {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design -no_black_boxes hayle_gemm
} message]} {
    cannot_run "link: $message"
}

# ---- tile instances
set tiles [get_cells -quiet -filter "ref_name == hayle_tile" *]
if {[llength $tiles] != 8} {
    cannot_run "[llength $tiles] instances of hayle_tile, 8 expected"
}
set tile_names [lsort [lmap tile $tiles { get_full_name $tile }]]
set cell_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

if {[catch {
    read_spef $top_spef
    foreach tile $tile_names {
        read_spef -path $tile $tile_spef
    }
} message]} {
    cannot_run "parasitics: $message"
}

# ---- annotation
set listing [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $listing
if {[catch {unannotated_drivers $listing} unannotated]} {
    cannot_run $unannotated
}
set detail "[llength $unannotated] loaded drivers unannotated [lrange $unannotated 0 2]"
judge parasitics [expr {![llength $unannotated] && ![llength $alone]}] \
    [string trimright [join [concat [list $detail] $alone] ", "]]

# ============================================================================
# Constraints
# ============================================================================
# The SDC places its port budgets at the mean clock arrival, which its
# helper measures on the built tree only once clock_tree_built is set. It is
# read after the parasitics for that reason.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
if {[catch {
    read_sdc constraints/hayle_gemm.sdc
    foreach file $extra_sdc {
        read_sdc $file
    }
} message]} {
    cannot_run "constraints: $message"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# ============================================================================
# Constrained endpoints
# ============================================================================
set listing [file rootname $report].setup
check_setup -verbose -unconstrained_endpoints -no_clock > $listing
set stream [open $listing]
set lines [split [string trimright [read $stream]] "\n"]
close $stream
set unconstrained 0
set unclocked 0
set named {}
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        incr unconstrained $count
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        incr unclocked $count
    } elseif {[regexp {^ +(\S+)$} $line -> name]} {
        lappend named $name
    } elseif {$line ne ""} {
        cannot_run "unparsed line in $listing: $line"
    }
}
judge constrained [expr {$unconstrained == 0 && $unclocked == 0}] \
    [string trimright "$unconstrained unconstrained endpoints, $unclocked unclocked register pins [lrange $named 0 2]"]

# ============================================================================
# Setup and hold
# ============================================================================
# Slack in ps; recovery joins setup and removal joins hold.
proc slack_of {side} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1.0} {
        cannot_run "no constrained $side path"
    }
    return [list [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

lassign [slack_of max] setup_wns setup_tns
lassign [slack_of min] hold_wns hold_tns
judge setup [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
judge hold  [expr {$hold_wns >= 0}]  [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# ============================================================================
# Clock skew
# ============================================================================
# The arrival of each core clock register is taken midway between its early
# and late arrival, so the derates do not widen the spread. Clock gates and
# the SRAMs are no registers here.
set arrivals {}
set missing {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        lappend missing [get_full_name $pin]
        continue
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrivals]} {
    cannot_run "no core clock register has an arrival"
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [expr {$high - $low}] $low $high]
}

# ---- whole tree
lassign [spread [dict values $arrivals]] skew low high
set figure [format "%.1f ps, arrivals %.1f to %.1f ps, %d registers" $skew $low $high [dict size $arrivals]]
if {[llength $missing]} {
    append figure ", [llength $missing] without arrival such as [lindex $missing 0]"
}
judge skew [expr {$skew <= $skew_limit && ![llength $missing]}] "$figure, limit $skew_limit ps"

# ---- inside each tile
set worst_tile ""
set worst_skew -1
set tile_lines {}
foreach tile $tile_names {
    set values [dict values [dict filter $arrivals key $tile/*]]
    if {![llength $values]} {
        cannot_run "no core clock register inside $tile"
    }
    lassign [spread $values] tile_skew tile_low tile_high
    lappend tile_lines [format "  %-9s %6.1f ps, arrivals %.1f to %.1f ps, %d registers" \
        $tile $tile_skew $tile_low $tile_high [llength $values]]
    if {$tile_skew > $worst_skew} {
        set worst_skew $tile_skew
        set worst_tile $tile
    }
}
judge tile_skew [expr {$worst_skew <= $tile_skew_limit}] \
    [format "%.1f ps in %s, the worst of %d tiles, limit %s ps" $worst_skew $worst_tile [llength $tile_names] $tile_skew_limit]

# ============================================================================
# Report
# ============================================================================
set stream [open $report w]
puts $stream "Flat timing of hayle_gemm, mode $mode, corner $corner ($tag)"
puts $stream ""
puts $stream "netlists     $top_netlist $tile_netlist"
puts $stream "parasitics   $top_spef, $tile_spef under [join $tile_names {, }]"
puts $stream "constraints  constraints/hayle_gemm.sdc $extra_sdc"
puts $stream "cells        $cell_count"
puts $stream ""
set failed 0
foreach result $results {
    lassign $result verdict name detail
    set line [format "%-6s %-12s %s" $verdict $name $detail]
    puts $stream $line
    puts $line
    incr failed [expr {$verdict eq "FAIL"}]
}
puts $stream ""
puts $stream "Clock skew inside each tile:"
puts $stream [join $tile_lines "\n"]
puts $stream ""
close $stream

# ---- worst paths
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

if {$failed} {
    puts "flat timing $mode $corner: $failed failed, see $report"
    exit 1
}
puts "flat timing $mode $corner: passed, see $report"
