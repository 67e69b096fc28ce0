# Scan flip-flops

# Swap every flip-flop for its scan twin now, because scan_replace crashes on this kit once the power grid exists.
# The chains are stitched by location after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# Check that no plain flip-flop is left
set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] flip-flops have no scan twin, first [lindex $plain 0]"
}
puts "Scan replace: $scan scan flip-flops"
