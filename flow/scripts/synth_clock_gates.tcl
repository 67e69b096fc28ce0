# Inferred clock gates

# Fold each register's hold multiplexer into an enable
yosys proc
opt -full

# Keep the port stages, the APB bridge, the synchronizers and the lane out
# The port budgets count from the registers' mean clock arrival, which a gate's delay would move for them
# alone. The lane's enabled registers launch into its multipliers, the longest paths of the block, and a gated
# launch arrives about 0.5 ns after its ungated capture. The SRAM wrappers' input registers load every cycle.
select -set kept dfe_apb_slave*/* dfe_regs*/* dfe_frame_loader*/* dfe_sync*/* dfe_reset_sync*/* dfe_sram_*/* \
    dfe_lane*/* %u %u %u %u %u %u dfe_soft_out*/w:m_axis_soft_* dfe_soft_out*/w:skid_* %u %ci1 %u
select -set enabled t:\$dffe t:\$adffe %u t:\$sdffe %u t:\$sdffce %u @kept %d

# Select the enables that serve at least CLOCK_GATE_MIN_WIDTH flip-flops
# clockgate counts multi-bit registers as one, so the widths are summed outside.
set gate_dir $::env(RESULTS_DIR)/clock_gates
file mkdir $gate_dir
tee -q -o $gate_dir/enabled.txt select -list @enabled
write_json $gate_dir/design.json
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/scripts/clock_gate_select.py $gate_dir/design.json $gate_dir/enabled.txt \
    $::env(CLOCK_GATE_MIN_WIDTH) $gate_dir/select.ys > $gate_dir/groups.txt
script $gate_dir/select.ys
puts "synth_clock_gates: [exec tail -1 $gate_dir/groups.txt]"

# Gate them
# clockgate takes no selection inside a module, so the other enables are unmapped to their hold multiplexers
# first, and synthesis folds them again. The test enable is tied low here and connected to scan_en after
# synthesis (scan_replace.tcl).
dffunmap -ce-only t:\$dffe t:\$adffe %u t:\$sdffe %u t:\$sdffce %u @gated %d
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 1
