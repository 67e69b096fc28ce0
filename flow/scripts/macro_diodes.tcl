# Diodes at the SRAM edges

# The SRAM abstracts carry no antenna figures, so check_antennas and the repair
# cannot see a long wire that ends on an SRAM gate, or an SRAM output that
# drives a long wire into a cell's gate. A diode goes beside every SRAM input
# and beside every gate that an SRAM output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height 3780
set diode_count 0

proc add_diode {block master name net x y} {
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        if {[driven_by_tie $net]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

        # Place input diodes just outside the pin's edge
        if {[$iterm isInputSignal]} {
            if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
                set y [expr {[$macro_box yMin] - 2 * $row_height}]
            } else {
                set y [expr {[$macro_box yMax] + $row_height}]
            }
            add_diode $block $diode_master "sram_diode_$diode_count" $net $x $y
            incr diode_count
            continue
        }

        # Place output diodes beside each gate that the pin drives
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $inst} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            add_diode $block $diode_master "sram_diode_$diode_count" $net $x $y
            incr diode_count
        }
    }
}
utl::info FLW 910 "Added $diode_count diodes at the SRAM edges."

# Power the diodes and legalize them
global_connect
detailed_placement
check_placement -verbose
