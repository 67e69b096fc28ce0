# Functional ECO on the routed database: repairs on the round's own extraction, and the variant's database
#
# The second session of a round (eco_round.tcl writes the first): it reads the routed database of the first
# pass and the state that the first session left, so that no wire estimate of the patch (set_load) stands in
# front of the extraction here.

source $::env(FLOW_DIR)/scripts/eco_procs.tcl

# Read the routed first pass, its constraints and the first session's state
set pass1_db $::env(OBJECTS_DIR)/${eco}_pass1.odb
set state_file $::env(OBJECTS_DIR)/${eco}_state.tcl
foreach file [list $pass1_db $state_file] {
    if {![file exists $file]} {
        utl::error FLW 998 "The first session of the round left no $file."
    }
}
eco_progress "reading $pass1_db"
read_db $pass1_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $state_file
foreach name {nets_before cells_before wires_before start_setup scan_holds renamed new_flop_names removed_cells} {
    if {![info exists $name]} {
        utl::error FLW 999 "The state $state_file sets no $name."
    }
}
eco_progress "state read: [dict size $cells_before] cells and [dict size $nets_before] nets of the start"
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/scripts/global_route_layers.tcl
set_dont_use [get_lib_cells */sg13g2_sdf*]

# Repair on the round's own extraction
# Before routing the resizer sees a new net only as a wire load, and the first routed ECO 1 read 1.3 ns worse
# than that estimate. The routed result is therefore extracted and scaled as sign-off takes each corner. Where
# it misses setup, hold, or a slew or capacitance limit on a net that the round changed, the cells are sized
# again on these parasitics, hold and the limits are repaired on the patch, and the nets that this changes are
# routed again. Setup takes sizing only: a buffering move builds its tree from the global routes, which stopped
# the resizer (RSZ-0074) on a net that the patch had loaded; and a pin swap moves a load to a pin that the read
# extraction does not reach, so that its wire reads as none. In the round of a48a36a, seven swaps read -0.244
# to +0.152 ns, and the same path read -0.356 ns at sign-off once routed again.
# The margin of 0.15 ns covers the routing of the resized cells' nets again: an ECO 1 round that sized to
# +0.023 ns with a margin of 0.02 ns read -0.204 ns once those nets were routed and extracted.
# Where sizing leaves a capture flip-flop short, the clock of that flip-flop is delayed by a cell of its own
# (eco_useful_skew): in the round of a48a36a the capture leaf of dx_word[8] arrived 0.40 ns before its launch
# leaf, while the paths that dx_word[8] launches had 7.5 ns to spare.
#
# The extraction runs in a session of its own on a copy of the routed database: extract_parasitics orders
# every net's wire again and drops the router's minimum-area patches, so that a database written after it
# broke the minimum-area rule on most nets (the eco2 round of 9d0323b: 19,334 violations on its GDS).
# Repair after routing is repeated where its own reroute leaves a miss, and the last pass only measures, so
# that the round reports what it leaves on its own extraction.

# Pins over their slew or capacitance limit on the nets that the round changed, from the measurement's list
# (eco_measure.tcl: the resizer's lists of violators, and the SRAM outputs and inputs measured on their own
# against REPAIR_SRAM_CAP_RATIO and REPAIR_SRAM_SLEW_RATIO of their limits, which those lists can leave out)
proc eco_limit_misses {block nets_before candidates} {
    set misses {}
    foreach candidate [lsort -unique $candidates] {
        lassign $candidate pin kind
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            utl::error FLW 990 "No net found for the pin $pin over its $kind limit."
        }
        set name [get_full_name $net]
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$db_net eq "NULL"} {
            utl::error FLW 991 "No net $name in the database."
        }
        set db_name [$db_net getName]
        set pins {}
        foreach iterm [$db_net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        if {[dict exists $nets_before $db_name] && [dict get $nets_before $db_name] eq [lsort $pins]} {
            eco_progress "$pin over its $kind limit on a net that the round left alone"
            continue
        }
        eco_progress "$pin over its $kind limit"
        lappend misses [list $pin $kind $db_net]
    }
    return $misses
}

# Size up the driver of each net that the round left over a slew or capacitance limit, two steps where the
# library has them; an SRAM output over its margin has its buffer moved in front of the pin as in the repair
# stage. The resizer's repair_design is not used here: it counts the preventive antenna diodes as fanout
# (sign-off does not), and on the trial at 9dce46c it put 111 buffers on 52 of the round's nets for fanout,
# which took the revision to 476 cells added and moved, over the 400 allowed.
proc eco_size_limit_drivers {misses} {
    set sized {}
    foreach miss $misses {
        lassign $miss pin kind db_net
        set driver "NULL"
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            eco_progress "$pin: no cell drives it, left"
            continue
        }
        if {[lsearch -exact $sized $driver] >= 0} {
            continue
        }
        if {[[$driver getMaster] isBlock]} {
            # An SRAM output: its loads go in front of the pin, as repair_capacitance.tcl places them
            set iterm [$driver findITerm [lindex [split $pin /] end]]
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            switch [$driver getOrient] {
                R0 { set target [list $pin_x [expr {[[$driver getBBox] yMin] - $channel - 2 * 3780}]] }
                MX { set target [list $pin_x [expr {[[$driver getBBox] yMax] + $channel + 3780}]] }
                R90 { set target [list [expr {[[$driver getBBox] xMax] + $channel + 2000}] $pin_y] }
                R270 { set target [list [expr {[[$driver getBBox] xMin] - $channel - 12000}] $pin_y] }
            }
            foreach load [$db_net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $driver} {
                    [$load getInst] setLocation {*}$target
                    [$load getInst] setPlacementStatus PLACED
                    eco_progress "$pin: [[$load getInst] getName] moved in front of the pin"
                }
            }
            lappend sized $driver
            continue
        }
        set master [$driver getMaster]
        if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family strength]} {
            utl::error FLW 992 "No drive strength in [$master getName] for the pin $pin."
        }
        set stronger "NULL"
        for {set next [expr {$strength * 4}]} {$next >= $strength * 2} {set next [expr {$next / 2}]} {
            if {$next <= 16 && [set candidate [[ord::get_db] findMaster $family$next]] ne "NULL"} {
                set stronger $candidate
                break
            }
        }
        if {$stronger eq "NULL"} {
            eco_progress "$pin: no stronger cell than [$master getName], left"
            continue
        }
        $driver swapMaster $stronger
        lappend sized $driver
        eco_progress "$pin ($kind): driver [$driver getName] sized from [$master getName] to [$stronger getName]"
    }
}

# Cells added and moved so far against the start, antenna diodes apart, as sign-off counts them
proc eco_cells_spent {block cells_before} {
    set spent 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr spent
            }
        } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
            incr spent
        }
    }
    return $spent
}

# Delay the clock of each capture flip-flop that still misses setup, where the paths it launches have room
# The flip-flops are those that the measurement of the routed round finds short (eco_measure.tcl). One delay
# cell takes the short flip-flops of one clock net (insert_buffer -load_pins), and the cell of the list that
# gives the best of their setup slack and their launched paths' slack less 0.05 ns is kept, as long as hold
# into them stays at 0.05 ns or more and their clock slew within 0.45 ns; a cell that gains nothing is taken
# out. The new clock net has no extraction, only its pins, until the next pass extracts it. Each kept cell and
# the flip-flops behind it are listed among the round's changes, since they change the start's clock tree. No
# more cells are kept than the budget allows.
proc eco_useful_skew {block names budget} {
    set cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set groups [dict create]
    foreach name $names {
        set inst [get_cells -quiet $name]
        if {$inst eq ""} {
            utl::error FLW 997 "No flip-flop $name in the round's design."
        }
        set clock_net [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]]
        dict lappend groups [get_full_name $clock_net] $inst
    }
    set added 0
    dict for {net insts} $groups {
        if {$added >= $budget} {
            eco_progress "useful skew: the cell budget is spent, [dict size $groups] clock nets had short flip-flops"
            break
        }
        set insts [lsort -unique $insts]
        set before [eco_skew_score $insts]
        set clock_pins {}
        foreach inst $insts {
            lappend clock_pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        }
        set name $::env(ECO_NAME)_useful_skew_$::eco_useful_skew_count
        incr ::eco_useful_skew_count
        insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets $net] -load_pins $clock_pins \
            -buffer_name $name -net_name ${name}_net
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] \
                                -filter "direction == output"] 0]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        set best_cell ""
        set best_score [lindex $before 0]
        foreach cell $cells {
            replace_cell [get_cells $buffer] [lindex [get_lib_cells $cell] 0]
            lassign [eco_skew_score $insts] score hold slew
            if {$hold >= 0.05 && $slew <= 0.45 && $score > $best_score + 0.005} {
                set best_cell $cell
                set best_score $score
            }
        }
        if {$best_cell eq ""} {
            set db_inst [$block findInst $buffer]
            set db_out [[$db_inst findITerm X] getNet]
            set db_in [[$db_inst findITerm A] getNet]
            foreach iterm [$db_out getITerms] {
                if {[$iterm getInst] ne $db_inst} {
                    $iterm disconnect
                    $iterm connect $db_in
                }
            }
            odb::dbInst_destroy $db_inst
            odb::dbNet_destroy $db_out
            eco_progress "useful skew: $net: [llength $insts] flip-flops, no cell gains\
                ([format %.3f [lindex $before 0]] ns), left"
        } else {
            replace_cell [get_cells $buffer] [lindex [get_lib_cells $best_cell] 0]
            incr added
            lappend ::eco_clock_changes $buffer
            foreach inst $insts {
                lappend ::eco_clock_changes [get_full_name $inst]
            }
            eco_progress "useful skew: $net: [llength $insts] flip-flops behind $buffer ($best_cell),\
                [format %.3f [lindex $before 0]] to [format %.3f $best_score] ns"
        }
    }
    return $added
}

# Score of a group of flip-flops: the worst of their setup slack at D and SCD and of their launched paths'
# slack less 0.05 ns, with their worst hold slack at D and SCD and their worst clock slew
proc eco_skew_score {insts} {
    set score 1e9
    set hold 1e9
    set slew 0.0
    foreach inst $insts {
        foreach pin [get_pins -of_objects $inst] {
            set name [get_property $pin lib_pin_name]
            if {$name in {D SCD}} {
                set setup_slack [get_property $pin slack_max]
                set hold_slack [get_property $pin slack_min]
                if {$setup_slack ne "" && $setup_slack ne "INF"} {
                    set score [expr {min($score, $setup_slack)}]
                }
                if {$hold_slack ne "" && $hold_slack ne "INF"} {
                    set hold [expr {min($hold, $hold_slack)}]
                }
            } elseif {$name eq "Q"} {
                set launch_slack [get_property $pin slack_max]
                if {$launch_slack ne "" && $launch_slack ne "INF"} {
                    set score [expr {min($score, $launch_slack - 0.05)}]
                }
            } elseif {$name eq "CLK"} {
                set clock_slew [get_property $pin slew_max]
                if {$clock_slew ne ""} {
                    set slew [expr {max($slew, $clock_slew)}]
                }
            }
        }
    }
    return [list $score $hold $slew]
}
set ::eco_useful_skew_count 0
set ::eco_clock_changes {}

# The useful-skew cells stop 5 short of the 400 cells added and moved that a revision may spend
set ::eco_cell_budget 395

foreach pass {2 3 4 5} {
    set suffix [expr {$pass == 2 ? "" : $pass - 1}]
    set routed_db $::env(OBJECTS_DIR)/${eco}_routed.odb
    set routed_spef $::env(OBJECTS_DIR)/${eco}_routed.spef
    set measure_file $::env(OBJECTS_DIR)/${eco}_routed${suffix}_measure.tcl
    write_db $routed_db
    file delete $routed_spef $measure_file
    if {[catch {exec env ECO_EXTRACT_DB=$routed_db ECO_EXTRACT_SPEF=$routed_spef $::env(OPENROAD_EXE) -exit -no_init \
            -threads $::env(NUM_CORES) -no_splash $::env(FLOW_DIR)/scripts/eco_extract.tcl >@stdout 2>@1} message]
            || ![file exists $routed_spef]} {
        utl::error FLW 989 "The extraction of the routed round failed: $message"
    }
    set spefs {}
    foreach corner $corners {
        set scaled $::env(OBJECTS_DIR)/${eco}_routed_$corner.spef
        exec sed "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $::env(ECO_C_SCALES) $corner] PF/" $routed_spef > $scaled
        lappend spefs $corner $scaled
    }

    # Time the routed result in a session of its own (eco_measure.tcl): its figures are the round's
    if {[catch {exec env ECO_MEASURE_DB=$routed_db ECO_MEASURE_SPEFS=$spefs ECO_MEASURE_OUT=$measure_file \
            $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash \
            $::env(FLOW_DIR)/scripts/eco_measure.tcl >@stdout 2>@1} message] || ![file exists $measure_file]} {
        utl::error FLW 993 "The measurement of the routed round failed: $message"
    }
    set handle [open $measure_file]
    set measured [read $handle]
    close $handle
    file delete $routed_db
    foreach key {setup_ns tns_ns hold_ns short limits} {
        if {![dict exists $measured $key]} {
            utl::error FLW 994 "The measurement $measure_file has no $key."
        }
    }
    set setup [dict get $measured setup_ns]
    set hold [dict get $measured hold_ns]
    eco_figure setup_slack_routed${suffix}_ns [format %.3f $setup]
    eco_figure setup_tns_routed${suffix}_ns [format %.3f [dict get $measured tns_ns]]
    eco_figure hold_slack_routed${suffix}_ns [format %.3f $hold]

    # Read the same parasitics into this session for its repairs, whose own view of the new nets stays optimistic
    foreach {corner scaled} $spefs {
        read_spef -corner $corner $scaled
    }
    eco_slack session_routed$suffix
    set limit_misses [eco_limit_misses $block $nets_before [dict get $measured limits]]
    eco_figure limit_misses_routed${suffix} [llength $limit_misses]
    set repair_setup [expr {$setup < 0 && $start_setup >= 0}]
    if {(!$repair_setup && $hold >= 0 && [llength $limit_misses] == 0) || $pass == 5} {
        break
    }
    set cells_routed [dict create]
    foreach inst [$block getInsts] {
        dict set cells_routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets_routed [eco_net_signatures $block]
    global_route -start_incremental
    set fenced_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $nets_before $name]
                && [dict exists $nets_routed $name] && [dict get $nets_before $name] eq [dict get $nets_routed $name]} {
            lappend fenced_nets $net
        }
    }
    if {[llength $limit_misses] > 0} {
        eco_size_limit_drivers $limit_misses
    }
    if {$repair_setup} {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        eco_repair "setup repair on the extraction" \
            {repair_timing -setup -setup_margin 0.15 -max_passes 10 -sequence sizeup -verbose}
        set spent [eco_cells_spent $block $cells_before]
        eco_progress "$spent cells added and moved so far"
        eco_figure useful_skew_cells_$pass \
            [eco_useful_skew $block [dict keys [dict get $measured short]] [expr {$::eco_cell_budget - $spent}]]
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
    }
    if {$hold < 0 || [sta::worst_slack -min -corner fast] < 0} {
        eco_fence $fenced_nets 1
        eco_repair "hold repair on the extraction" {repair_timing -hold -hold_margin 0.02 -max_passes 10 -verbose}
        eco_fence $fenced_nets 0
    }
    eco_slack resized$suffix
    eco_legalize $block $cells_routed
    check_placement -verbose
    eco_route $block $nets_routed $pass
}

# Count the changes, antenna diodes apart as sign-off counts them
set changes $renamed
foreach name $new_flop_names {
    lappend changes "flop [string map {\\ {}} $name]"
}
foreach name $removed_cells {
    lappend changes "removed [string map {\\ {}} $name]"
}
# The useful-skew cells and the flip-flops behind them change the start's clock tree
foreach name $::eco_clock_changes {
    lappend changes "clock [string map {\\ {}} $name]"
}
set added 0
set added_diodes 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr added_diodes
        } else {
            incr added
        }
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        lappend changes "moved [string map {\\ {}} $name]"
    }
}
set reconnected 0
dict for {name pins} [eco_net_signatures $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        incr reconnected
    }
}
set rerouted 0
dict for {name wire} [eco_wire_signatures $block] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        incr rerouted
    }
}
eco_figure cells_added $added
eco_figure cells_moved $moved
eco_figure cells_added_and_moved [expr {$added + $moved}]
eco_figure cells_resized $resized
eco_figure antenna_diodes_added $added_diodes
eco_figure cells_removed [llength $removed_cells]
eco_figure scan_hold_cells $scan_holds
set changes_file [open $::env(RESULTS_DIR)/${eco}_changes.txt w]
puts $changes_file [join $changes "\n"]
close $changes_file
eco_figure nets_reconnected $reconnected
eco_figure nets_rerouted $rerouted

# Place fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the variant's fill stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_progress "wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Stop on what the router left
set report [open $::env(REPORTS_DIR)/6_${eco}_route_drc.rpt]
set route_violations [regexp -all -line {^violation type} [read $report]]
close $report
eco_figure router_violations $route_violations
if {$route_violations > 0} {
    utl::error FLW 986 "Detailed routing left $route_violations violations."
}
if {![design_is_routed]} {
    utl::error FLW 987 "The design has unrouted nets."
}
if {[check_antennas] > 0} {
    utl::error FLW 988 "Antenna violations remain."
}
eco_progress "done"
