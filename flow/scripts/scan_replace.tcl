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

# Connect the test enable of every inferred clock gate to scan_en, so that shift opens it
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
        error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a low tie"
    }
    $sce disconnect
    $sce connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr opened
}
puts "Scan replace: $opened inferred clock gates opened by scan_en"
