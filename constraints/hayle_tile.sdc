# ============================================================================
# hayle_tile.sdc
# Tile clock, port budgets and test modes
# ============================================================================
# Units are the kit's: ps and fF. SDC_MODE is func or shift at sign-off. The
# flow leaves it unset, which times the functional clock with scan_en and
# test_mode free, so that shift paths are repaired as well.
set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set clock_period [expr {$sdc_mode eq "shift" ? 10000.0 : 937.5}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode holds scan shift and the test bypasses off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode selects the scan inputs and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# SDC_VIEWS is set while the tile's timing views are written, because the
# timing model would otherwise count the driver into every arc of the clock.
set_load 4 [all_outputs]
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Spine ports
# ----------------------------------------------------------------------------
# Every input comes straight from a spine tap register and every output goes
# straight to a spine register. The spine side holds the tap register's
# clock-to-output and up to 128 um of repeated spine wire, the tile side only
# the wire between its edge and the port register, so each side gets about
# half of the period.
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival clk]

set test_controls [get_ports {scan_en test_mode}]
set spine_inputs [get_ports {
    rst_n scan_in[*]
    bin_valid bin_codes[*] bin_act_even[*] bin_act_odd[*]
    group_swap group_first group_last group_outlier_seed
    table_valid table_lane[*] table_levels[*] table_scale[*]
    outlier_weight_valid outlier_weight_lane[*] outlier_weights[*]
    outlier_act_valid outlier_act_index[*] outlier_act[*]
    clear
}]
set spine_outputs [get_ports {scan_out[*] result_valid result_lane[*] result_data[*]}]

set_input_delay  {*}$tile_clock -max 450 $spine_inputs
set_input_delay  {*}$tile_clock -min 0   $spine_inputs
set_output_delay {*}$tile_clock -max 450 $spine_outputs
set_output_delay {*}$tile_clock -min 0   $spine_outputs

if {$sdc_mode eq "flow"} {
    set_input_delay {*}$tile_clock 0 $test_controls

    # The flow leaves the test controls free so that shift paths are
    # repaired. They are static in function and settle within a shift cycle,
    # so they are bounded by the shift period instead of the tile clock's.
    set_max_delay 10000 -from $test_controls

    # Held static around capture, so they have no hold relation to the clock.
    set_false_path -hold -from $test_controls
}
