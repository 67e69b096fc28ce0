# Iapetus-DFE functional mode

# Clocks
create_clock -name clk -period 8.696 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Hold every clock pin's slew to 0.5 ns, well under the kit's 2.5 ns limit, because a flip-flop's clock-pin
# energy and its share of the derates grow with slew
set_max_transition 0.5 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold scan_en and test_mode low, because this mode times the functional paths. The implementation flow sets
# FLOW_TEST_INPUTS_FREE and leaves both free, so that one set of constraints also repairs the shift paths.
set flow_view [expr {[info exists ::env(FLOW_TEST_INPUTS_FREE)] && $::env(FLOW_TEST_INPUTS_FREE)}]
if {!$flow_view} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# West edge, sample stream
set sample_in [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid s_axis_sample_tlast}]
set_input_delay {*}$core -max 3.5 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in
set_output_delay {*}$core -max 3.5 [get_ports s_axis_sample_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_sample_tready]

# West edge, tap list
set tap_in [get_ports {s_axis_tap_tdata[*] s_axis_tap_tvalid s_axis_tap_tlast}]
set_input_delay {*}$core -max 3.9 $tap_in
set_input_delay {*}$core -min 0.0 $tap_in
set_output_delay {*}$core -max 3.9 [get_ports s_axis_tap_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tap_tready]

# East edge, soft symbols
set soft_out [get_ports {m_axis_soft_tdata[*] m_axis_soft_tvalid m_axis_soft_tlast}]
set_output_delay {*}$core -max 5.65 $soft_out
set_output_delay {*}$core -min 0.0 $soft_out
set_input_delay {*}$core -max 5.65 [get_ports m_axis_soft_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_soft_tready]

# North edge, APB3
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# South edge, scan
# Chain 15 holds the APB domain, so its ends belong to pclk. The enables reach both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set test_in [get_ports {scan_en test_mode}]
set core_quarter [expr {0.25 * 8.696}]
set apb_quarter [expr {0.25 * 20.0}]
set_input_delay {*}$core -max $core_quarter [concat $core_scan_in $test_in]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_in]
set_input_delay {*}$apb -max $apb_quarter -add_delay $test_in
set_input_delay {*}$apb -min 0.0 -add_delay $test_in
set_input_delay {*}$apb -max $apb_quarter [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max $core_quarter $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$apb -max $apb_quarter [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# Resets
if {$flow_view} {
    # With test_mode free, rst_n and presetn reach every flip-flop's reset as in the shift mode. The flow times them
    # as inputs at a quarter period, so that recovery and removal on those paths are repaired too.
    set_input_delay {*}$core -max $core_quarter [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
    set_input_delay {*}$apb -max $apb_quarter [get_ports presetn]
    set_input_delay {*}$apb -min 0.0 [get_ports presetn]
} else {
    # rst_n and presetn are asserted asynchronously and released through dfe_reset_sync. Bound their wires to
    # one core period, so that every reset pin sees the assertion within a cycle.
    set_max_delay 8.696 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # An input without a clock has no hold check.
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# APB bridge
# Request, acknowledge and the held address and data cross between unrelated clocks. Bound each crossing to one
# core period, shorter than the two synchronizer stages that follow it, so held data settles before the
# synchronized request or acknowledge is seen.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from the core side (read data and acknowledge).
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clock edges has no meaning, because the synchronizers take the metastability.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same for hold from the core side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
