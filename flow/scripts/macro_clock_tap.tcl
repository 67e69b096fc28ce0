# Early clock tap for the SRAMs (design review R9)
#
# The SRAMs' inputs need 0.3 to 1.03 ns of hold, more than a flip-flop's clock-to-output gives. Each SRAM's
# clock pins are moved from their leaf of the built tree to a buffer of their own, driven from the tree net
# nearest the root whose arrival is still no earlier than the target. The target is the mean arrival at the
# registers of the same clock less MACRO_CLOCK_LEAD (0.7 ns) less one buffer delay. The SRAMs then read
# earlier too, which the read paths into the registers use; their inputs had several ns to spare.
#
# Arrivals are read at the slow corner with placement parasitics, as the flow's repair sees them.

namespace eval mct {
    variable lead 0.7
    variable buffer_delay 0.12
    variable tolerance 0.1
    variable buffer_master sg13g2_buf_16
}
if {[info exists ::env(MACRO_CLOCK_LEAD)]} {
    set mct::lead $::env(MACRO_CLOCK_LEAD)
}

proc mct::pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mct::pin_arrival {iterm} {
    return [get_property [mct::pin_of $iterm] arrival_max_rise]
}

proc mct::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc mct::input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

set mct_block [ord::get_db_block]
estimate_parasitics -placement
report_wns

# Mean arrival at the registers of clk (SRAMs and clock gates aside)
set mct_sum 0.0
set mct_count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $master] || [string match sg13g2_*lgcp* $master]} {
        continue
    }
    set mct_sum [expr {$mct_sum + [get_property $pin arrival_max_rise]}]
    incr mct_count
}
if {$mct_count == 0} {
    utl::error FLW 901 "Early tap: no registers found on clk."
}
set mct_mean [expr {$mct_sum / $mct_count}]
set mct_target [expr {$mct_mean - $mct::lead - $mct::buffer_delay}]
utl::info FLW 902 [format "Early tap: mean register arrival %.3f ns over %d registers, tap target %.3f ns." \
    $mct_mean $mct_count $mct_target]

set mct_master [[ord::get_db] findMaster $mct::buffer_master]
set mct_moved 0
foreach inst [$mct_block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {($name eq "A_CLK" || $name eq "B_CLK") && [$iterm getNet] ne "NULL"} {
            lappend clock_iterms $iterm
        }
    }
    if {[llength $clock_iterms] == 0} {
        continue
    }
    set first [lindex $clock_iterms 0]
    set before [mct::pin_arrival $first]

    # List the tree nets above the SRAM, leaf first
    set ancestors {}
    set net [$first getNet]
    while {$net ne "NULL"} {
        lappend ancestors $net
        set driver [mct::net_driver $net]
        if {$driver eq ""} {
            break
        }
        set input [mct::input_iterm [$driver getInst]]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }

    # Start at the first net whose driver is no later than the target
    set index 0
    while {$index < [llength $ancestors] - 1} {
        set driver [mct::net_driver [lindex $ancestors $index]]
        if {$driver ne "" && [mct::pin_arrival $driver] <= $mct_target} {
            break
        }
        incr index
    }
    set net [lindex $ancestors $index]

    # A buffer of its own beside the SRAM's clock pin
    set name "early_tap_[$inst getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $mct_block $mct_master $name]
    set out_net [odb::dbNet_create $mct_block "${name}_clk"]
    $out_net setSigType CLOCK
    set bbox [$first getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set macro_box [$inst getBBox]
    if {[$bbox yMin] - [$macro_box yMin] < [$macro_box yMax] - [$bbox yMax]} {
        set y [expr {[$macro_box yMin] - 4 * 3780}]
    } else {
        set y [expr {[$macro_box yMax] + 3 * 3780}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER"} {
            $iterm connect [$mct_block findNet VDD]
        } elseif {[$mterm getSigType] eq "GROUND"} {
            $iterm connect [$mct_block findNet VSS]
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
        } else {
            $iterm connect $out_net
        }
    }
    foreach iterm $clock_iterms {
        $iterm disconnect
        $iterm connect $out_net
    }

    # Move up while the wire to the tap leaves the SRAM later than the lead asks
    set input [$buffer findITerm A]
    while {1} {
        estimate_parasitics -placement
        set after [mct::pin_arrival $first]
        if {$after <= $mct_mean - $mct::lead + $mct::tolerance || $index >= [llength $ancestors] - 1} {
            break
        }
        incr index
        set net [lindex $ancestors $index]
        $input disconnect
        $input connect $net
    }
    incr mct_moved
    utl::info FLW 903 [format "Early tap: %s from %.3f ns to %.3f ns, on %s." [$inst getName] $before $after [$net getName]]
}
if {$mct_moved == 0} {
    utl::error FLW 904 "Early tap: no SRAM clock pins found."
}

detailed_placement
estimate_parasitics -placement
report_wns
foreach inst [$mct_block getInsts] {
    if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {($name eq "A_CLK" || $name eq "B_CLK") && [$iterm getNet] ne "NULL"} {
                utl::info FLW 905 [format "Early tap: %s/%s arrives at %.3f ns, %.3f ns ahead of the registers' mean." \
                    [$inst getName] $name [mct::pin_arrival $iterm] [expr {$mct_mean - [mct::pin_arrival $iterm]}]]
            }
        }
    }
}
