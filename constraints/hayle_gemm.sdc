# ============================================================================
# hayle_gemm.sdc
# Engine clocks, port budgets, crossings and test modes
# ============================================================================
# Units are the kit's: ps and fF. SDC_MODE is func or shift at sign-off. The
# flow leaves it unset, which times the functional clocks with scan_en and
# test_mode free, so that shift paths are repaired as well.
set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 937.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------
set fabric_period [expr {$sdc_mode eq "shift" ? 10000.0 : 2500.0}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10 [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
    # Functional mode holds scan shift and the test bypasses off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode selects the scan inputs, opens every clock gate and passes
    # the reset pins around their synchronizers.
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

# The SRAM macros have a typical view only, so their own delays get twice
# the derate of the kit cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# SDC_VIEWS is set while the top's timing views are written, because the
# timing model would otherwise count the driver into every arc of the clock.
set_load 4 [all_outputs]
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------------
# Code, parameter and result streams (core clock)
# ----------------------------------------------------------------------------
set stream_inputs [get_ports {
    s_code_tvalid s_code_tdata[*] s_code_tlast
    s_param_tvalid s_param_tdata[*] s_param_tuser[*] s_param_tlast
    m_res_tready
}]
set stream_outputs [get_ports {s_code_tready s_param_tready m_res_tvalid m_res_tdata[*] m_res_tlast}]

set_input_delay  {*}$core_clock -max 420 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 470 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave and interrupt (fabric clock)
# ----------------------------------------------------------------------------
set bus_inputs [get_ports {
    hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock
    hwdata[*] hready
}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]

set_input_delay  {*}$fabric_clock -max 1000 $bus_inputs
set_input_delay  {*}$fabric_clock -min 0    $bus_inputs
set_output_delay {*}$fabric_clock -max 1000 $bus_outputs
set_output_delay {*}$fabric_clock -min 0    $bus_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 79 run through the tiles and the rest through the top. The
# fabric registers fill the last two top chains. Each scan port gets 40% of
# its clock's period each way in shift mode. In the other modes the scan
# inputs carry nothing, since scan_en is low or free only for repair, and
# they get 10% of the core period: the tiles' timing views keep their
# scan-input setup arcs in every mode, and a tile at the far end of the
# spine needs the rest of the period for the wire from the port
# (top-route-2: -114 ps at 40%).
set scan_ports [llength [get_ports {scan_in[*]}]]
set fabric_chains [list [expr {$scan_ports - 2}] [expr {$scan_ports - 1}]]
set core_scan_inputs    {}
set core_scan_outputs   {}
set fabric_scan_inputs  {}
set fabric_scan_outputs {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
    if {$chain in $fabric_chains} {
        lappend fabric_scan_inputs  "scan_in\[$chain\]"
        lappend fabric_scan_outputs "scan_out\[$chain\]"
    } else {
        lappend core_scan_inputs  "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}
set core_scan_inputs    [get_ports $core_scan_inputs]
set core_scan_outputs   [get_ports $core_scan_outputs]
set fabric_scan_inputs  [get_ports $fabric_scan_inputs]
set fabric_scan_outputs [get_ports $fabric_scan_outputs]

set scan_input_share [expr {$sdc_mode eq "shift" ? 0.4 : 0.1}]
set_input_delay  {*}$core_clock -max [expr {$scan_input_share * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set_input_delay  {*}$fabric_clock -max [expr {$scan_input_share * $fabric_period}] $fabric_scan_inputs
set_input_delay  {*}$fabric_clock -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_clock -max [expr {0.4 * $fabric_period}] $fabric_scan_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_scan_outputs

if {$sdc_mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_clock 0 $test_controls

    # The flow leaves the test controls free so that shift paths are
    # repaired. They are static in function and settle within a shift cycle,
    # so they are bounded by the shift period instead of the core clock's.
    set_max_delay 10000 -from $test_controls

    # Held static around capture, so they have no hold relation to a clock.
    set_false_path -hold -from $test_controls
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_pins [get_ports {core_rst_n fabric_rst_n}]

# Each reset pin is timed from its own clock, so that the registers that it
# reaches through the test bypass stay constrained endpoints in shift mode.
# The pins take the clock's ideal edge, with no reference pin: the bound
# below ignores clock latency at capture, so it counts from the pin itself
# only where the launch does too.
set_input_delay -clock core_clk   0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]

# The reset pins are asynchronous and reach only the reset synchronizers, or
# every register through the test bypass, so their own delay is bounded to
# one period of the mode's core clock instead of being timed against a
# clock: 937.5 ps in func, where test_mode holds every bypass off, and the
# 10 ns shift period in shift.
set_max_delay $core_period -ignore_clock_latency -from $reset_pins

# The first cells that a reset pin reaches past buffers: the asynchronous
# flops of its synchronizers and the test bypass gate of each synchronizer
# and copy. Anything else is an error, since the bounds below rest on it.
proc reset_loads {port} {
    set loads {}
    set nets [get_nets [get_full_name $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[string match BUF* $master] || [string match HB* $master]} {
                    set driven [get_pins -of_objects $cell -filter "direction == output"]
                    lappend next {*}[get_nets -quiet -of_objects $driven]
                } elseif {![string match *reset* [get_full_name $cell]]} {
                    error "reset pin [get_full_name $port] reaches [get_full_name $pin] ($master) outside the reset synchronizers and copies"
                } else {
                    lappend loads $pin
                }
            }
        }
        set nets $next
    }
    return $loads
}

if {$sdc_mode eq "flow"} {
    # The flow leaves test_mode free, which opens every bypass. In func,
    # where test_mode holds the bypasses off, the pin's path ends at each
    # bypass input, which the timer then takes as an endpoint under the
    # bound above. The flow bounds those legs alike: a path delay to an
    # inner pin ends the path there, so the bypass paths of shift mode are
    # not timed whole in the flow. Each of their two legs is held to one
    # core period, the one above and the rest from the bypass gate's output
    # as timed from the reset copy's flop, so each such path stays within
    # two core periods, well inside the 10 ns that shift mode allows it.
    set bypass_inputs {}
    foreach port $reset_pins {
        foreach pin [reset_loads $port] {
            set cell [get_cells -of_objects $pin]
            if {![string match DFFASRHQN* [get_property $cell ref_name]]} {
                lappend bypass_inputs $pin
            }
        }
    }
    if {![llength $bypass_inputs]} {
        error "no test bypass found behind the reset pins"
    }
    set_max_delay $core_period -ignore_clock_latency -from $reset_pins -to $bypass_inputs
}

# Assertion is asynchronous and release is retimed, so there is no hold
# relation to the clocks.
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Every crossing between the core and fabric clocks ends in a two-flop
# synchronizer or in data that a synchronized handshake holds stable. Its
# delay is bounded to one core period, so a handshake's data settles before
# the synchronized request can select it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
