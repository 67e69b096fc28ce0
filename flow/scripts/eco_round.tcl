# Functional ECO on the routed database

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

# Read the start database and its constraints
eco_progress "reading $::env(ECO_START_DB)"
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the start's extraction, scaled to each corner as sign-off takes it
foreach corner $corners {
    set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $spef] != 1} {
        utl::error FLW 981 "Expected one ${corner}_*.spef in $::env(ECO_PARASITICS), found [llength $spef]."
    }
    read_spef -corner $corner $spef
}
lassign [eco_slack before] start_setup start_hold

# Write the start's netlist for the patch
set dump_file $::env(OBJECTS_DIR)/${eco}_start.dump
set dump [open $dump_file w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set fields [list I [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst isDoNotTouch]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend fields [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]
        }
    }
    puts $dump [join $fields "\t"]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set box [$bterm getBBox]
    puts $dump [join [list P [$bterm getName] [$bterm getIoType] [$net getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] "\t"]
}

# Add the arrival of every gate output at the slow corner in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {[catch {expr {max($rise, $fall)}} arrival] == 0 && $arrival > -1e6 && $arrival < 1e6} {
            puts $dump [join [list T [$net getName] [format %.3f $arrival]] "\t"]
        }
    }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
close $dump
eco_progress "wrote the start netlist to $dump_file"

# Compute the patch from the changed RTL's synthesis
set edits_file $::env(OBJECTS_DIR)/${eco}_edits.txt
file delete $edits_file
set liberty [lindex $::env(SLOW_LIB_FILES) 0]
eco_progress "computing the patch against $::env(ECO_SYNTH)"
if {[catch {exec python3 $::env(FLOW_DIR)/scripts/eco_patch.py --liberty $liberty \
        --database $dump_file --synth $::env(ECO_SYNTH) --prefix $eco --edits $edits_file \
        --work $::env(OBJECTS_DIR)/${eco}_proof --ignore-port {scan_out\[\d+\]} >@stdout 2>@1} message]} {
    utl::error FLW 982 "The patch could not be computed: $message"
}

# Record the placement and connections
set untouchable {}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
    }
}
set nets_before [eco_net_signatures $block]
set wires_before [eco_wire_signatures $block]
eco_progress "recorded [dict size $cells_before] cells and [dict size $nets_before] nets"

# Remove fillers and open incremental global routing
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/scripts/global_route_layers.tcl
global_route -start_incremental

# Apply the edits
proc eco_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        utl::error FLW 983 "The edits name a missing [string tolower $kind] $name."
    }
    return $object
}
set ::block $block
set new_cells {}
set new_flops {}
set removed_cells {}
set renamed {}
set edits [open $edits_file]
foreach line [split [read $edits] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        rename {
            lassign $fields - old new
            [eco_find Inst $old] rename $new
            dict set cells_before $new [dict get $cells_before $old]
            dict unset cells_before $old
            lappend renamed "renamed [string map {\\ {}} $old] [string map {\\ {}} $new]"
            eco_progress "$old renamed $new after the function that it keeps"
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 984 "No master $master_name for $name."
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient R0
            $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
        }
        connect {
            lassign $fields - inst_name pin net_name
            set iterm [[eco_find Inst $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 985 "$inst_name has no pin $pin."
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [eco_find Net $net_name]
        }
        remove {
            set inst [eco_find Inst [lindex $fields 1]]
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
        flop {
            lappend new_flops [eco_find Inst [lindex $fields 1]]
        }
        figure {
            eco_figure [lindex $fields 1] [lindex $fields 2]
        }
    }
}
close $edits

# Destroy the nets that no pin uses any more
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
global_connect
eco_progress "[llength $new_cells] cells added, [llength $removed_cells] removed, $dropped nets left without pins"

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
eco_legalize $block $cells_before

# Give each new net the wire capacitance of its pins' bounding box
# Every other net keeps the start's extraction. A placement estimate is no help here, because the resizer then
# estimates every net of the block again and repairs misses that the extraction does not have. Twice the
# bounding box made the resizer widen the new gates until their input load slowed the late nets that they read
# (-4.6 ns routed, against -2.0 ns with this estimate).
set wire_capacitance 1.73e-4
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets_before [$net getName]]} {
        continue
    }
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne ""} {
        set_load [expr {$length * $wire_capacitance}] $sta_net
    }
}
eco_slack patched

# Give each scan input that the patch rewired a delay cell of its own where it misses hold in the shift state
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set scan_delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set scan_pins {}
foreach flop $new_flops {
    lappend scan_pins [$flop findITerm SCD]
    set q_net [[$flop findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_pins $iterm
        }
    }
}
set scan_holds 0
foreach iterm $scan_pins {
    set flop [$iterm getInst]
    set slack [get_property [get_pins [$flop getName]/SCD] slack_min]
    if {$slack eq "INF" || $slack >= $::env(HOLD_SLACK_MARGIN)} {
        continue
    }
    set name "${eco}_scan_hold_$scan_holds"
    set cell [odb::dbInst_create $block $scan_delay $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm X] connect $net
    incr scan_holds
    eco_progress "[$flop getName]/SCD: hold slack $slack ns in the shift state, delay cell $name added"
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
global_connect

# Fence the repairs to the patch
# Every net that the patch left alone is marked do-not-touch while the resizer repairs slew, capacitance, fanout
# and hold, so that buffers go only on the new logic's nets, and a miss that the start already had stays as it
# was. Cells are left free, because a do-not-touch load stops buffering of the new net in front of it
# (RSZ-3006); the flip-flops keep their masters through dont_use, and the clock nets are never touched.
set nets_patched [eco_net_signatures $block]
set fenced_clocks {}
set fenced_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend fenced_clocks $net
    } elseif {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_patched $name]} {
        $net setDoNotTouch 1
        lappend fenced_nets $net
    }
}
set_dont_use [get_lib_cells */sg13g2_sdf*]
eco_progress "repairs fenced: [llength $fenced_nets] nets do-not-touch"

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
eco_repair "slew, capacitance and fanout repair" {repair_design -verbose}

# Repair setup with the fence lifted
# A change can sit behind logic whose own path already had little slack (the subtractor in front of the change
# registers of ECO 1), so setup is mended along the whole path, in front of the patch and in the repeater
# trees behind it. The margin covers the new nets, which the resizer sees without wires until they are routed.
# A start that misses setup is left as it is, because the resizer would take up the misses of the round that
# made them and spend this round's cells on them.
if {$start_setup >= 0} {
    eco_fence $fenced_nets 0
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    eco_repair "setup repair" {repair_timing -setup -setup_margin 0.05 -max_passes 10 -max_buffer_percent 0.05 -verbose}
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    eco_fence $fenced_nets 1
} else {
    eco_progress "the start misses setup by [format %.3f [expr {-$start_setup}]] ns, so setup is not repaired"
}

# Repair hold on the patch
# The start's hold slack sits at the flow's 0.05 ns margin, so hold is repaired to 0.02 ns here.
eco_repair "hold repair" {repair_timing -hold -hold_margin 0.02 -max_passes 10 -verbose}
eco_fence $fenced_nets 0
eco_fence $fenced_clocks 0
eco_progress "repairs done, fence lifted"
eco_slack repaired

# Protect the gates on long rerouted nets
# A detailed route that misses an antenna rule costs a second route of the whole block, so each gate pin on a
# net longer than 150 um that gained or lost a pin gets a diode beside it beforehand. A net whose cells were
# only resized or moved keeps its topology and is left to the check after routing, which still repairs
# whatever this leaves.
proc eco_pin_names {pins} {
    set names {}
    foreach pin $pins {
        lappend names [lrange $pin 0 1]
    }
    return [lsort $names]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set nets_repaired [eco_net_signatures $block]
dict for {name pins} $nets_repaired {
    if {[dict exists $nets_before $name] && [eco_pin_names [dict get $nets_before $name]] eq [eco_pin_names $pins]} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 150 * $dbu} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master "${eco}_antenna_$diodes"]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
global_connect
eco_figure preventive_diodes $diodes

# Legalize what the repairs added
eco_legalize $block $cells_before
check_placement -verbose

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
eco_route $block $nets_before 1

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

# Size up the driver of each SRAM input that the round left over its slew margin, two steps where the library
# has them: the resizer's repair judges the SRAM input by the typical view's limit, and left it so
proc eco_size_sram_drivers {misses} {
    foreach miss $misses {
        lassign $miss pin kind db_net
        if {$kind ne "SRAM input slew"} {
            continue
        }
        set driver "NULL"
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
            eco_progress "$pin: no cell drives it, left"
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
        eco_progress "$pin: driver [$driver getName] sized from [$master getName] to [$stronger getName]"
    }
}

# Delay the clock of each capture flip-flop that still misses setup, where the paths it launches have room
# The flip-flops are those that the measurement of the routed round finds short (eco_measure.tcl), since this
# session reads the new nets too well. One delay cell takes the short flip-flops of one clock net (insert_buffer -load_pins), and the cell of the list
# that gives the best of their setup slack and their launched paths' slack less 0.05 ns is kept, as long as hold
# into them stays at 0.05 ns or more and their clock slew within 0.45 ns; a cell that gains nothing is taken out.
# The new clock net has no extraction, only its pins, until the next pass extracts it. Each kept cell and the
# flip-flops behind it are listed among the round's changes, since they change the start's clock tree.
proc eco_useful_skew {block names} {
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

foreach pass {2 3 4} {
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
    if {(!$repair_setup && $hold >= 0 && [llength $limit_misses] == 0) || $pass == 4} {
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
        eco_fence $fenced_nets 1
        eco_repair "slew and capacitance repair on the extraction" {repair_design -slew_margin 20 -cap_margin 20 -verbose}
        eco_fence $fenced_nets 0
        eco_size_sram_drivers $limit_misses
    }
    if {$repair_setup} {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        eco_repair "setup repair on the extraction" \
            {repair_timing -setup -setup_margin 0.15 -max_passes 10 -sequence sizeup -verbose}
        eco_figure useful_skew_cells_$pass [eco_useful_skew $block [dict keys [dict get $measured short]]]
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
foreach flop $new_flops {
    lappend changes "flop [string map {\\ {}} [$flop getName]]"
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
