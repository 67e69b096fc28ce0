# Clock tree power estimate

proc stop {reason} {
    puts "cts-power: FAIL $reason"
    exit 1
}

# Check the environment
foreach name {CTS_POWER_ODB CTS_POWER_ACTIVITY CTS_POWER_SDC FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "environment variable $name is not set"
    }
}

# Check the inputs
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach path [concat $liberty_files [list $::env(CTS_POWER_ODB) $::env(CTS_POWER_ACTIVITY) $::env(CTS_POWER_SDC) $rc_file]] {
    if {![file isfile $path]} {
        stop "missing file $path"
    }
}

# Load the design
puts "cts-power: database $::env(CTS_POWER_ODB)"
foreach path $liberty_files {
    read_liberty $path
}
read_db $::env(CTS_POWER_ODB)

# Read the functional constraints
# The flow's settings export FLOW_TEST_INPUTS_FREE=1, which would leave scan_en and test_mode free in the
# constraints, so it is cleared here and both inputs are held low for the functional workload.
set ::clock_tree_built 1
set ::env(FLOW_TEST_INPUTS_FREE) 0
read_sdc $::env(CTS_POWER_SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Estimate wires from placement
puts "cts-power: estimating parasitics from placement"
source $rc_file
estimate_parasitics -placement

# Read the activity
# Every entry is one command that sets ::so::activity(NAME) to {density duty}, with the density in transitions
# a second. The file ends with its own loader, a foreach command, which is skipped here.
puts "cts-power: activity $::env(CTS_POWER_ACTIVITY)"
set channel [open $::env(CTS_POWER_ACTIVITY)]
set text [read $channel]
close $channel
set activity [dict create]
set loaders 0
set command ""
set line_number 0
foreach line [split $text "\n"] {
    incr line_number
    append command $line "\n"
    if {![info complete $command]} {
        continue
    }
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} {
        continue
    }
    if {[catch {llength $words}]} {
        stop "unparsed activity line $line_number"
    }
    if {[lindex $words 0] eq "foreach" && $loaders == 0} {
        incr loaders
        continue
    }
    if {[llength $words] != 3 || [lindex $words 0] ne "set"
            || ![regexp {^::so::activity\((.+)\)$} [lindex $words 1] -> name]
            || [llength [lindex $words 2]] != 2} {
        stop "unparsed activity line $line_number"
    }
    lassign [lindex $words 2] density duty
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
        stop "unparsed activity line $line_number"
    }
    dict set activity $name [list $density $duty]
}
if {$command ne ""} {
    stop "activity file ends inside a command"
}
if {[dict size $activity] == 0} {
    stop "no activity entries in $::env(CTS_POWER_ACTIVITY)"
}

# Index instances by their name without escapes
# The activity names drop the backslashes of escaped brackets and write the hierarchy divider as a dot.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    if {[dict exists $instance_names $key]} {
        stop "instances $name and [dict get $instance_names $key] have the same activity name"
    }
    dict set instance_names $key $name
}

# Map the entries to pins and ports
# Pin names never contain a dot, so the last dot of an entry separates the instance from its pin. Entries
# are grouped by value so that set_power_activity runs once for each group.
set pin_groups [dict create]
set port_groups [dict create]
set pins 0
set ports 0
set clock_ports 0
set missing {}
dict for {name value} $activity {
    set split [string last . $name]
    if {$split < 0} {
        set port [get_ports -quiet [list $name]]
        if {[llength $port] != 1} {
            lappend missing $name
            continue
        }
        incr ports
        if {[get_property $port direction] ne "input"} {
            continue
        }
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            incr clock_ports
            continue
        }
        dict lappend port_groups $value $port
        continue
    }
    set key [string range $name 0 [expr {$split - 1}]]
    set pin_name [string range $name [expr {$split + 1}] end]
    if {![dict exists $instance_names $key]} {
        lappend missing $name
        continue
    }
    set pin [sta::find_pin "[dict get $instance_names $key]/$pin_name"]
    if {$pin eq "NULL"} {
        lappend missing $name
        continue
    }
    incr pins
    dict lappend pin_groups $value $pin
}
set entries [dict size $activity]
set mapped [expr {$pins + $ports}]
set share [expr {100.0 * $mapped / $entries}]
puts [format "cts-power: %d entries, %d pins, %d ports (%d clock sources), %d unmapped, %.2f%% mapped" \
    $entries $pins $ports $clock_ports [llength $missing] $share]
foreach name [lrange $missing 0 4] {
    puts "cts-power: unmapped $name"
}
if {$share < 95.0} {
    stop [format "only %.2f%% of the activity entries map to a pin or port" $share]
}

# Annotate the activity
# set_power_activity takes the density per user time unit (ns), not per second.
set time_unit [sta::time_ui_sta 1.0]
dict for {value objects} $pin_groups {
    lassign $value density duty
    set_power_activity -pins $objects -density [expr {$density * $time_unit}] -duty $duty
}
dict for {value objects} $port_groups {
    lassign $value density duty
    set_power_activity -input_ports $objects -density [expr {$density * $time_unit}] -duty $duty
}

# Read back every pin
# Pins ahead of the clock gates keep their clock's activity whatever is set. The SRAM outputs, and the pins
# that they drive directly or through one buffer, stay unknown because the macro models have no function.
# Both kinds are counted and reported instead of applied.
set clock_kept 0
set not_applied {}
dict for {value objects} $pin_groups {
    lassign $value density duty
    foreach pin $objects {
        lassign [get_property $pin activity] annotated_density annotated_duty origin
        if {abs($annotated_density - $density) <= 1e-3 * $density + 1.0 && $origin in {user clock}} {
            continue
        }
        if {$origin eq "clock"} {
            incr clock_kept
        } else {
            lappend not_applied "[get_full_name $pin] $origin"
        }
    }
}
set applied [expr {$pins - $clock_kept - [llength $not_applied]}]
puts "cts-power: $applied pins take the file's activity, $clock_kept keep their clock's,\
    [llength $not_applied] keep another"
foreach pin [lrange $not_applied 0 4] {
    puts "cts-power: not applied $pin"
}
if {$applied + $clock_kept < 0.95 * $entries} {
    stop "only $applied of $entries activity entries were applied"
}

# Sort the cells into groups
puts "cts-power: sorting cells"
set groups {clock_tree clock_gate flip_flop sram other}
foreach group $groups {
    set members($group) {}
}
set clock_buffers [dict create]
set clock_loads 0
set tie_cells 0
set delay_cells 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_tie* $cell]} {
        incr tie_cells
    }
    if {[string match sg13g2_dlygate* $cell]} {
        incr delay_cells
    }
    set liberty [get_lib_cells -quiet */$cell]
    if {$liberty eq ""} {
        continue
    }
    if {[get_property $liberty is_memory] || [string match RM_IHPSG13_* $cell]} {
        set group sram
    } elseif {[string match sg13g2_slgcp* $cell]} {
        set group clock_gate
    } elseif {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
        set group flip_flop
    } elseif {([get_property $liberty is_buffer] || [get_property $liberty is_inverter])
            && [llength [get_property [get_pins -of_objects $inst -filter "direction == input"] clocks]] > 0} {
        set group clock_tree
        dict incr clock_buffers $cell
        set loaded 0
        foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set loaded 1
            }
        }
        if {!$loaded} {
            incr clock_loads
        }
    } else {
        set group other
    }
    lappend members($group) $inst
}

# Sum the power of each group
set scene [sta::cmd_scene]
set sums(total) {0.0 0.0 0.0}
foreach group $groups {
    set sums($group) {0.0 0.0 0.0}
    foreach inst $members($group) {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        lassign $sums($group) group_internal group_switching group_leakage
        set sums($group) [list [expr {$group_internal + $internal}] [expr {$group_switching + $switching}] \
            [expr {$group_leakage + $leakage}]]
    }
    set sums(total) [lmap sum $sums(total) part $sums($group) {expr {$sum + $part}}]
}
set design [sta::design_power $scene]

# Report
puts "cts-power: estimate with placement parasitics at the typical corner, not the sign-off figure"
puts "cts-power: power_mW group internal switching leakage total cells"
foreach group [concat $groups total] {
    lassign $sums($group) internal switching leakage
    set cells [expr {$group eq "total" ? [llength [get_cells *]] : [llength $members($group)]}]
    puts [format "power_mW %s %.3f %.3f %.3f %.3f %d" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}] $cells]
}
lassign $sums(total) internal switching leakage
puts [format "power_mW leakage %.3f" [expr {$leakage * 1e3}]]
puts [format "power_mW design_total %.3f" [expr {[lindex $design 3] * 1e3}]]
foreach cell [lsort [dict keys $clock_buffers]] {
    puts "count clock_tree $cell [dict get $clock_buffers $cell]"
}
puts "count clock_tree_unloaded $clock_loads"
puts "count clock_gate [llength $members(clock_gate)]"
puts "count flip_flop [llength $members(flip_flop)]"
puts "count sram [llength $members(sram)]"
puts "count tie $tie_cells"
puts "count delay $delay_cells"

# Check the sections
foreach group $groups {
    if {[llength $members($group)] == 0} {
        stop "no cells in group $group"
    }
    lassign $sums($group) internal switching leakage
    if {$internal + $switching <= 0.0} {
        stop "no dynamic power in group $group"
    }
}
set total [expr {[tcl::mathop::+ {*}$sums(total)]}]
if {abs($total - [lindex $design 3]) > 1e-3 * $total} {
    stop "the groups sum to [expr {$total * 1e3}] mW but the design to [expr {[lindex $design 3] * 1e3}] mW"
}
puts "cts-power: done"
