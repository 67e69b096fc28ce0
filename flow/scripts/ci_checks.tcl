# Placement checks for continuous integration

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [expr {[llength $problems] - 20}] more"
        }
    } else {
        puts "pass $name"
    }
}

# Read the placed design at the slow corner
read_db $::env(CI_DB)
foreach library [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_512x*_c2_bm_bist_slow_1p08V_125C.lib]] {
    read_liberty $library
}

# Record every object pattern in the constraints that matches nothing
# Each pattern of a get_* call is looked up on its own, so one stale name in a list is found too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::ci_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        foreach arg $args {
            if {[string match -* $arg]} {
                lappend flags $arg
            } else {
                lappend patterns {*}$arg
            }
        }
        foreach pattern $patterns {
            if {![llength [::ci_COMMAND -quiet {*}$flags $pattern]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return [::ci_COMMAND {*}$args]
    }]
}
puts "ci: reading $::env(CI_SDC)"
read_sdc $::env(CI_SDC)
verdict "every constraint matches a design object" $unmatched

# Check that every endpoint is timed and every clock reaches its registers
set report [file join $::env(CI_LOG_DIR) "ci_check_setup.txt"]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
verdict "no unconstrained endpoint, unclocked register or loop" [lsearch -all -inline -not $lines {}]

# Check that inputs without a delay are the clocks and the asynchronous resets
check_setup -verbose -no_input_delay > $report
set file [open $report]
set missing {}
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && $name ni {clk pclk rst_n presetn}} {
        lappend missing "no input delay on $name"
    }
}
close $file
verdict "every synchronous input has a delay" $missing

# Check the macros, the placement and the supplies once, with the first mode
if {![info exists ::env(CI_LAYOUT)] || $::env(CI_LAYOUT)} {
    # Check the macros
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend problems "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    verdict "[llength $macros] macros fixed, inside the core, on the grid and apart" $problems

    # Legalize a copy of the placement and check it, macros included
    detailed_placement
    set rc [catch {check_placement -verbose} message]
    verdict "legal placement after legalization" [expr {$rc ? [list $message] : {}}]

    # Check that every supply pin reaches the grid
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend problems "$net: $message"
        }
    }
    verdict "every supply pin is connected to the grid" $problems
}

puts "ci: $failures failed"
exit [expr {$failures ? 1 : 0}]
