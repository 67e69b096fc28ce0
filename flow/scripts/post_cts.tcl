# After the clock tree

# Keep the built tree, so that the repairs below can be tried again from it
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Read the constraints again, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Take the scan chains leaf by leaf, before the useful skew: the reorder chooses each chain's last register,
# which drives scan_out and so is a register on a port path, which the useful skew must know
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

# Registers on port paths, which the useful skew below leaves on their leaves
source $::env(FLOW_DIR)/scripts/port_registers.tcl

# Useful skew where a clock gate's branch runs ahead of the registers that launch into it, when GATE_SKEW_TARGET
# is set. It moves the registers' mean arrival, so it comes before the SRAM tap and the port budgets, which
# count from that mean.
if {[info exists ::env(GATE_SKEW_TARGET)] && $::env(GATE_SKEW_TARGET) ne ""} {
    estimate_parasitics -placement
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    source $::env(FLOW_DIR)/scripts/gate_skew.tcl
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# SRAM clock pins on an early tap (design review R9)
source $::env(FLOW_DIR)/scripts/macro_clock_tap.tcl

# Read the port budgets again against the tree with the early taps
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Setup in the functional mode. scan_en and test_mode are held at 0 here, as after detailed placement: free,
# their fan-out to every scan multiplexer, clock gate and SRAM enable shows as 12,000 endpoints at the core
# period, which belong to the shift mode's 40 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
source $::env(FLOW_DIR)/scripts/rebuffer_chains.tcl
repair_timing -setup -repair_tns 100 -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering -verbose

# Useful skew where a capture leaf runs ahead of the launch leaf
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan inputs first, each with a delay cell of its own
source $::env(FLOW_DIR)/scripts/scan_hold.tcl

# Hold in both modes, with the test inputs free, so that shift paths are repaired too
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Setup again in the functional mode: the delay cells of hold repair and the scan order move some paths
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_wns
repair_timing -setup -repair_tns 100 -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering -verbose
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 933 "Functional mode after the tree:"
report_wns
report_tns
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
