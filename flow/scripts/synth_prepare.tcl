# Synthesis preparation

source $::env(FLOW_DIR)/scripts/synth_names.tcl
source $::env(FLOW_DIR)/scripts/synth_clock_gates.tcl
