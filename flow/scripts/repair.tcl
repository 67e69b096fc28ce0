# Repairs on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set ::repair_start [clock seconds]

proc repair_progress {message} {
    utl::info FLW 950 "repair pass $::env(REPAIR_PASS), [expr {[clock seconds] - $::repair_start}] s: $message"
}

proc repair_report {message} {
    repair_progress $message
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    report_worst_slack -max
    report_tns
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    report_worst_slack -min
}

# List each net's pins with their cells' masters and places
proc repair_net_signatures {block} {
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

# Read the routed database
repair_progress "reading $::env(REPAIR_DB)"
source_env_var_if_exists PLATFORM_TCL

# Read the views, with the typical corner added
# The flow loads only the slow and fast views. The SRAMs' typical view limits their input slew to 0.476 ns,
# which the slow view does not hold, so repair_design sees that limit only with the typical corner loaded.
set repair_corners [concat $::env(CORNERS) typ]
define_corners {*}$repair_corners
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner typ [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $::env(REPAIR_DB)
set block [ord::get_db_block]

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics
# The final report's SPEF is nominal and read setup 0.3 ns better than sign-off on the first routed database,
# so sign-off's own files for each corner are taken when given. No placement estimate goes with them, because
# the resizer then stops on the mixed parasitics (EST-0104). It warns instead (EST-0027) and keeps the read
# parasitics on the nets that it changes, so the slack reported after each repair is only a guide.
if {[env_var_exists_and_non_empty REPAIR_PARASITICS]} {
    foreach corner $repair_corners {
        set spef [glob -nocomplain $::env(REPAIR_PARASITICS)/${corner}_*.spef]
        if {[llength $spef] != 1} {
            utl::error FLW 955 "Expected one ${corner}_*.spef in $::env(REPAIR_PARASITICS), found [llength $spef]."
        }
        repair_progress "reading $spef for the $corner corner"
        read_spef -corner $corner $spef
    }
} else {
    repair_progress "reading $::env(REPAIR_SPEF) for every corner"
    read_spef $::env(REPAIR_SPEF)
}
repair_report "before repair"

# Remove fillers
remove_fillers

# Record the placement and connections
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [repair_net_signatures $block]
repair_progress "recorded [dict size $cells_before] cells and [dict size $nets_before] nets"

# Open incremental global routing
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/scripts/global_route_layers.tcl
global_route -start_incremental

# Split clock drivers over the Liberty fanout limit
# Each clone sits beside its original on the same input net and takes the sinks on its side, so the tree's
# depth and balance stay as built.
set clock_fanout_limit 8
set clock_clones 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] <= $clock_fanout_limit} {
        continue
    }
    set original [$driver getInst]

    # Order the sinks along their longer spread
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
    set ordered {}
    foreach iterm $sinks {
        lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]

    # Give each further group of sinks a clone of the driver
    set groups [expr {([llength $sinks] + $clock_fanout_limit - 1) / $clock_fanout_limit}]
    set group_size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set name "[$original getName]_split_$group"
        set clone [odb::dbInst_create $block [$original getMaster] $name]
        $clone setOrient [$original getOrient]
        $clone setLocation {*}[$original getLocation]
        $clone setPlacementStatus PLACED
        foreach iterm [$original getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_split_$group"]
        $clone_net setSigType CLOCK
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        set first [expr {$group * $group_size}]
        set last [expr {min($first + $group_size, [llength $ordered]) - 1}]
        foreach entry [lrange $ordered $first $last] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $clone_net
        }
        incr clock_clones
        repair_progress "[$original getName] drove [llength $sinks] sinks: $name takes [expr {$last - $first + 1}]"
    }
}
global_connect
repair_progress "clock drivers split: $clock_clones clones"

# Split delay cells over their clock pin limit, and pull early port registers toward the mean
source $::env(FLOW_DIR)/scripts/clock_pins.tcl
global_connect
repair_progress "clock pins done"

# Read the port budgets again against the split tree
source $::env(FLOW_SDC_FILE)

# Repair slew, capacitance and fanout
# The margins cover the change in parasitics between the resizer's estimates and the final extraction. A second
# pass (REPAIR_PASS=2) leaves capacitance to the edits below: the resizer judges a net that it adds by wire load,
# with no wire, and one buffer that it put on a 1.2 mm net came out 15% over its limit once routed.
if {$::env(REPAIR_PASS) == 1} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    repair_report "after repair_design"
}

# Repair setup in the functional mode, by sizing cells up only
# scan_en and test_mode are held low, since their fan-out belongs to the shift mode's 40 ns. A move that
# reconnects a net (a pin swap, a buffer, a clone) leaves that net without the extraction's parasitics, so the
# resizer judged it with no wire: at fd1520e the first pass took the worst path from +0.041 to +0.358 ns with 37
# cells sized and 145 pins swapped, and the routed result read +0.041 ns again. A sized cell keeps its nets'
# parasitics. Both passes repair to the margin, each on its own extraction.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set setup_slack [worst_slack -max]
if {$setup_slack < $::env(REPAIR_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -sequence sizeup -verbose
}

# Give the endpoints that sizing left under the margin a delay cell in front of their clock pins
source $::env(FLOW_DIR)/scripts/endpoint_skew.tcl
# The resizer's running worst slack can keep values from the cells tried (-12.6 ns on a trial where no pin read
# below +0.43 ns), so the worst path is searched again.
set setup_after [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_progress "after setup repair and endpoint skew, from [format %.3f $setup_slack] to [format %.3f $setup_after] ns"

# Repair hold with the test inputs free
set hold_slack [worst_slack -min]
if {$::env(REPAIR_PASS) == 1 || $hold_slack < 0} {
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
}
repair_progress "after hold repair, from [format %.3f $hold_slack] ns"
report_worst_slack -min

# Legalize the new and resized cells only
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

# Mend the capacitance misses that the resizer leaves, with the unchanged cells locked
source $::env(FLOW_DIR)/scripts/repair_capacitance.tcl
repair_progress "legalizing with [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
repair_progress "cells: $added added, $resized resized, $moved moved, $removed removed"

# Destroy the wires of every net whose pins changed or moved
set nets_after [repair_net_signatures $block]
set rerouted 0
dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
repair_progress "wires removed from $rerouted nets"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_repair$::env(REPAIR_PASS)_congestion.rpt
repair_progress "incremental global routing done"

# Route in detail
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_repair$::env(REPAIR_PASS)_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments
repair_progress "detailed routing done"

# Repair antennas
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_repair$::env(REPAIR_PASS)_antenna_$round.log]
    repair_progress "antenna check $round: $antenna_nets nets"
    if {$antenna_nets == 0} {
        break
    }
    repair_antennas
    detailed_route {*}$route_arguments
}

# Place fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Report the result
repair_report "after routing, with the read parasitics on the changed nets"

# Write the variant's fill stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
repair_progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Stop on what the router left
set report [open $::env(REPORTS_DIR)/6_repair$::env(REPAIR_PASS)_route_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$route_violations > 0} {
    utl::error FLW 952 "Detailed routing left $route_violations violations."
}
if {![design_is_routed]} {
    utl::error FLW 953 "The design has unrouted nets."
}
if {[check_antennas] > 0} {
    utl::error FLW 954 "Antenna violations remain."
}
repair_progress "done"
