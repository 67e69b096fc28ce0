# Procedures and views of a functional ECO round (eco_round.tcl and eco_routed.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_start [clock seconds]
set eco $::env(ECO_NAME)

proc eco_progress {message} {
    utl::info FLW 980 "$::env(ECO_NAME), [expr {[clock seconds] - $::eco_start}] s: $message"
}

# Print a figure in the form that the run records take
proc eco_figure {name value} {
    puts "eco-figure $::env(ECO_NAME) $name $value"
}

# Worst setup slack of the functional mode at the slow corner, and worst hold at the fast corner in both modes
proc eco_slack {when} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set setup [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set hold [sta::worst_slack -min -corner fast]
    eco_figure setup_slack_${when}_ns [format %.3f $setup]
    eco_figure setup_tns_${when}_ns [format %.3f $tns]
    eco_figure hold_slack_${when}_ns [format %.3f $hold]
    return [list $setup $hold]
}

# List each net's pins with their cells' masters and places
proc eco_net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Sum up each net's routing, to find the nets whose wires the round changed
proc eco_wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set signature [list [$wire length] [$wire count]]
        for {set index 0} {$index < [$wire length]} {incr index 3} {
            lappend signature [$wire getData $index]
        }
        dict set signatures [$net getName] $signature
    }
    return $signatures
}

# Lock every cell that the patch kept, so that legalization moves only new cells
proc eco_legalize {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
            continue
        }
        if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    eco_progress "legalizing with [llength $locked] cells locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Note that the resizer stops with an error where a repair would have to touch a fenced object. Such a repair
# is logged and skipped, and the check on the final extraction judges the result.
proc eco_repair {step command} {
    if {[catch {uplevel #0 $command} message]} {
        eco_progress "$step stopped: $message"
    }
}

proc eco_fence {objects state} {
    foreach object $objects {
        $object setDoNotTouch $state
    }
}

# Route every net whose pins changed or moved, and repair antennas
# The wires of such a net are destroyed first, so that the router takes it up again.
proc eco_route {block signatures pass} {
    set rerouted 0
    dict for {name pins} [eco_net_signatures $block] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    eco_progress "pass $pass: wires removed from $rerouted nets"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_congestion_$pass.rpt
    eco_progress "pass $pass: incremental global routing done"
    set arguments [list -output_drc $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$arguments
    eco_progress "pass $pass: detailed routing done"
    for {set round 1} {$round <= 3} {incr round} {
        set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_antenna_${pass}_$round.log]
        eco_progress "pass $pass: antenna check $round: $antenna_nets nets"
        if {$antenna_nets == 0} {
            break
        }
        repair_antennas
        detailed_route {*}$arguments
    }
}

# Read the views, with the typical corner for the SRAMs' input slew limit
source_env_var_if_exists PLATFORM_TCL
set corners [concat $::env(CORNERS) typ]
define_corners {*}$corners
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner typ [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
