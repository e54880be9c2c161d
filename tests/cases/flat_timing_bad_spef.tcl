# ============================================================================
# flat_timing_bad_spef.tcl
# Tile parasitics with one net left out
# ============================================================================
# Usage: tclsh flat_timing_bad_spef.tcl SOURCE.spef COPY.spef [NET]
# NET is the tile's clock input (clk) unless given.
lassign $argv source copy net
if {$net eq ""} {
    set net clk
}
set input [open $source]
file mkdir [file dirname $copy]
set output [open $copy w]

# The net is named directly or through the name map.
set names [list $net]
set dropped 0
set skipping 0
while {[gets $input line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name] && $name eq $net} {
        lappend names $index
    }
    if {[regexp {^\*D_NET (\S+) } $line -> name] && $name in $names} {
        set skipping 1
        incr dropped
    }
    if {!$skipping} {
        puts $output $line
    }
    if {$skipping && $line eq "*END"} {
        set skipping 0
    }
}
close $input
close $output

if {!$dropped} {
    puts "no net $net in $source"
    exit 1
}
