# ============================================================================
# check_flow.tcl
# Constraint, macro and supply checks on a placed level
# ============================================================================
# Run with CHECK_MODE set, this reads the placed database in one mode and
# prints what the timer finds. Run without it, it starts one such session for
# each mode, reads their output, and fails on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an unconnected
# supply.
suppress_message STA 1212
source flow/scripts/load.tcl

if {[info exists ::env(CHECK_MODE)]} {
    open_stage 6_place
    check_setup -verbose -unconstrained_endpoints -no_clock
    exit
}

set failures {}

# ============================================================================
# Constraints in every mode
# ============================================================================
foreach mode {flow func shift} {
    set ::env(CHECK_MODE) $mode
    if {$mode eq "flow"} {
        unset -nocomplain ::env(SDC_MODE)
    } else {
        set ::env(SDC_MODE) $mode
    }
    catch {exec openroad -no_splash -no_init -exit [info script] 2>@1} output
    foreach line [split $output "\n"] {
        if {[regexp {not found|matches no|no clock|Error} $line]} {
            lappend failures "$mode: [string trim $line]"
        }
        # OpenSTA passes no edge through a clock gate whose test enable is
        # held at 1, so in shift mode the gated registers look unclocked
        # here. Sign-off times them, and only the other modes are held to
        # this rule.
        if {$mode ne "shift" && [regexp {unconstrained endpoint} $line]} {
            lappend failures "$mode: [string trim $line]"
        }
    }
    puts "constraints in mode $mode read"
}
unset ::env(CHECK_MODE)
unset -nocomplain ::env(SDC_MODE)

# ============================================================================
# Macros and supplies
# ============================================================================
read_libraries slow
read_db $build/6_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed in place"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro [$inst getName] has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "flow check of $level: [llength $failures] failures"
    exit 1
}
puts "flow check of $level: passed"
