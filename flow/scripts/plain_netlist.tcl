# ============================================================================
# plain_netlist.tcl
# Synthesized netlist without black-box parameters
# ============================================================================
# Yosys keeps the black-box tile's parameters on its instances, which the
# OpenROAD netlist reader refuses. The abstract needs none of them.
lassign $argv source target

set file [open $source]
set netlist [read $file]
close $file

regsub -all {\s#\((?:\s*\.\w+\([^()]*\),?)*\s*\)} $netlist {} netlist

set file [open $target w]
puts -nonewline $file $netlist
close $file
