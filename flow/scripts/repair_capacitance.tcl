# Capacitance and slew misses left by the resizer
#
# repair_design judges a net by its own wire estimate, which reads lower than
# the extraction on a long route, so a few pins stay over their limit with the
# extracted parasitics. Sourced by repair.tcl with the unchanged cells
# locked, this mends each pin still over its limit at any corner: a cell is
# sized up one step, and an SRAM output, whose limit is 64 fF, gets its buffer
# and that buffer's diode moved to the outer edge of the pin channel, in front
# of the pin, once it is over REPAIR_SRAM_CAP_RATIO of that limit. A load over its slew limit gets its net's driver sized up two
# steps. The moved and resized cells are freed for the legalization that
# follows, and their nets are routed again.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# List the pins over their limit
set report_file [file join $::env(OBJECTS_DIR) eco_cap_violators.rpt]
report_check_types -max_capacitance -violators > $report_file
set report [open $report_file]
set violators {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend violators $pin
    }
}
close $report
utl::info FLW 970 "[llength $violators] pins over their capacitance limit"

# Add the SRAM outputs near their limit, which the list above can leave out (sram_pin_limits.tcl)
source $::env(FLOW_DIR)/scripts/sram_pin_limits.tcl
foreach miss [sram_output_misses] {
    if {[lsearch -exact $violators [lindex $miss 0]] < 0} {
        lappend violators [lindex $miss 0]
    }
}

# Find an instance from its reported name, whose brackets odb keeps escaped
proc eco_find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

foreach pin $violators {
    set separator [string last / $pin]
    set inst_name [string range $pin 0 [expr {$separator - 1}]]
    set term_name [string range $pin [expr {$separator + 1}] end]
    set inst [eco_find_inst $block $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "No instance $inst_name for the pin $pin."
    }
    set master [$inst getMaster]

    # Move the buffer of an SRAM output next to the pin
    if {[$master isBlock]} {
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} {
            utl::error FLW 972 "No pin $term_name on [$inst getName]."
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set row_height 3780
        switch [$inst getOrient] {
            R0 { set target [list $pin_x [expr {[[$inst getBBox] yMin] - $channel - 2 * $row_height}]] }
            MX { set target [list $pin_x [expr {[[$inst getBBox] yMax] + $channel + $row_height}]] }
            R90 { set target [list [expr {[[$inst getBBox] xMax] + $channel + 2000}] $pin_y] }
            R270 { set target [list [expr {[[$inst getBBox] xMin] - $channel - 12000}] $pin_y] }
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} {
                lappend loads [$load getInst]
            }
        }
        foreach load $loads {
            $load setPlacementStatus PLACED
            $load setLocation {*}$target
            utl::info FLW 973 "$pin: [$load getName] ([[$load getMaster] getName]) moved to\
                [expr {[lindex $target 0] / double($dbu)}] [expr {[lindex $target 1] / double($dbu)}]"
        }
        continue
    }

    # Size a cell up one step
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
        utl::error FLW 974 "No drive strength in [$master getName] for the pin $pin."
    }
    set stronger "NULL"
    for {set next [expr {$strength * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
        set stronger [[ord::get_db] findMaster $family$next]
        if {$stronger ne "NULL"} {
            break
        }
    }
    if {$stronger eq "NULL"} {
        utl::error FLW 975 "No stronger cell than [$master getName] for the pin $pin."
    }
    $inst setPlacementStatus PLACED
    $inst swapMaster $stronger
    utl::info FLW 976 "$pin: [$inst getName] sized from [$master getName] to [$stronger getName]"
}

# List the loads over their slew limit
# An SRAM input far from its register is judged at the slow view's 0.5952 ns, which repair_design, checking
# the typical view's limit at the typical corner, can leave over.
set report_file [file join $::env(OBJECTS_DIR) eco_slew_violators.rpt]
report_check_types -max_slew -violators > $report_file
set report [open $report_file]
set slow_loads {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend slow_loads $pin
    }
}
close $report
utl::info FLW 960 "[llength $slow_loads] pins over their slew limit"

# Size each such net's driver up two steps
set sized_drivers {}
foreach pin $slow_loads {
    set separator [string last / $pin]
    set inst [eco_find_inst $block [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 961 "No instance for the pin $pin."
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 962 "No net on the pin $pin."
    }
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [lsearch -exact $sized_drivers $driver] >= 0} {
        continue
    }
    set master [$driver getMaster]
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
        utl::error FLW 974 "No drive strength in [$master getName] for the pin $pin."
    }
    set stronger "NULL"
    for {set next [expr {$strength * 4}]} {$next >= $strength * 2} {set next [expr {$next / 2}]} {
        if {$next <= 16 && [set candidate [[ord::get_db] findMaster $family$next]] ne "NULL"} {
            set stronger $candidate
            break
        }
    }
    if {$stronger eq "NULL"} {
        utl::warn FLW 963 "No stronger cell than [$master getName] for the slew of $pin."
        continue
    }
    $driver setPlacementStatus PLACED
    $driver swapMaster $stronger
    lappend sized_drivers $driver
    utl::info FLW 964 "$pin: driver [$driver getName] sized from [$master getName] to [$stronger getName]"
}
