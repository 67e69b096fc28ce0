# Functional ECO on the routed database: the patch, its repairs and the first route
#
# The round runs in two sessions. This one reads the start database, patches it, repairs the patch on the
# start's extraction with a wire estimate for each new net, and routes the result; eco_routed.tcl then reads
# that routed database in a session of its own, repairs it on its own extraction and writes the variant. The
# estimate is a set_load on each new net, and OpenSTA lets a net's set_load take precedence over its
# parasitics with no way to take it back: read in this session, the routed eco1 of the a48a36a base read
# -0.441 ns where a session without the estimates read -0.723 ns on the same database and SPEF, as sign-off
# would. The repairs after routing therefore run where no estimate was ever set.

source $::env(FLOW_DIR)/scripts/eco_procs.tcl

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

eco_route $block $nets_before 1

# Hand the routed database to the session that repairs it on its own extraction (eco_routed.tcl)
# The state holds the start's cells, connections and wires, against which the changes are counted and the
# repairs fenced, and what the patch did.
set pass1_db $::env(OBJECTS_DIR)/${eco}_pass1.odb
set state_file $::env(OBJECTS_DIR)/${eco}_state.tcl
write_db $pass1_db
set new_flop_names {}
foreach flop $new_flops {
    lappend new_flop_names [$flop getName]
}
set state [open $state_file.new w]
foreach name {nets_before cells_before wires_before start_setup scan_holds renamed new_flop_names removed_cells} {
    puts $state [list set $name [set $name]]
}
close $state
file rename -force $state_file.new $state_file
eco_progress "pass 1 written to $pass1_db"
