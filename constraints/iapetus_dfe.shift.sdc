# Iapetus-DFE scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Hold every clock pin's slew to 0.5 ns, well under the kit's 2.5 ns limit, because a flip-flop's clock-pin
# energy and its share of the derates grow with slew
set_max_transition 0.5 -clock_path [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test inputs
# Hold the shift state: every flip-flop takes its scan input, clock gates are open, macros are idle and the
# resets come straight from rst_n and presetn.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set quarter [expr {0.25 * 40.0}]

# APB domain ports, with chain 15
set apb_in [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[15]}]
set apb_out [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_input_delay {*}$apb -max $quarter $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max $quarter $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Core domain ports, with chains 0 to 14
set core_in [get_ports {rst_n s_axis_sample_tdata[*] s_axis_sample_tvalid s_axis_sample_tlast
    s_axis_tap_tdata[*] s_axis_tap_tvalid s_axis_tap_tlast m_axis_soft_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_sample_tready s_axis_tap_tready m_axis_soft_tdata[*] m_axis_soft_tvalid m_axis_soft_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $quarter $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $quarter $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Scan enable and test mode reach both domains
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $quarter $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$apb -max $quarter -add_delay $test_in
set_input_delay {*}$apb -min 0.0 -add_delay $test_in

# APB bridge
# No chain crosses between the clocks, but the bridge's functional paths remain. Bound them to one shift period,
# as in the functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from the core side.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The tester's two clocks are not aligned, so hold between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same for hold from the core side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
