# Before global routing

source $::env(FLOW_DIR)/scripts/global_route_layers.tcl
source $::env(FLOW_DIR)/scripts/macro_diodes.tcl

# Hold the test inputs low while the flow repairs after global routing. Their
# fan-out belongs to the shift mode's 40 ns, and the clock tree stage has
# already repaired hold with them free.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
