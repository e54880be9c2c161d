# ============================================================================
# final.tcl
# Filler, final database, netlist, DEF, parasitics and timing
# ============================================================================
suppress_message STA 1212
source flow/scripts/load.tcl

open_stage 9_route
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ============================================================================
# Filler
# ============================================================================
# Gaps take the Vt of the cells beside them, so filler of every flavour is
# offered. Decaps would come before routing, since after it their metal can
# break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ---- hand-off files
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 10_final
write_def $build/10_final.def

set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build/10_final.v

# ============================================================================
# Routed timing at SS
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_spef $build/10_final.spef

set ::clock_tree_built 1
read_sdc [file normalize constraints/$level.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $reports/10_final_slack.txt
report_worst_slack -min -digits 1 >> $reports/10_final_slack.txt
report_tns -digits 1 >> $reports/10_final_slack.txt
report_clock_skew -digits 1 > $reports/10_final_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/10_final_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 >> $reports/10_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_final_electrical.txt
report_design_area > $reports/10_final_area.txt
puts [exec cat $reports/10_final_slack.txt]
