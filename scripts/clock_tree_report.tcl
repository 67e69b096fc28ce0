# Clock tree report

proc stop {reason} {
    puts "clock-tree-report: FAIL $reason"
    exit 1
}

foreach name {CLOCK_REPORT_CORNER CLOCK_REPORT_ODB CLOCK_REPORT_SIGNOFF CLOCK_REPORT_SDC FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "environment variable $name is not set"
    }
}
set corner $::env(CLOCK_REPORT_CORNER)
set signoff $::env(CLOCK_REPORT_SIGNOFF)

# Pick the corner's files
# The SRAM models have no -40 C fast corner, so the fast corner takes their -55 C one.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $corners $corner]} {
    stop "unknown corner '$corner' (slow, fast or typ)"
}
lassign [dict get $corners $corner] cell_corner memory_corner
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$memory_corner.lib
}
set spef $signoff/parasitics/$cell_corner.spef
set activity_file $signoff/activity/activity.tcl
foreach path [concat $liberty_files [list $::env(CLOCK_REPORT_ODB) $spef $activity_file $::env(CLOCK_REPORT_SDC)]] {
    if {![file isfile $path]} {
        stop "missing file $path"
    }
}

# Load the design
puts "clock-tree-report: corner $corner, database $::env(CLOCK_REPORT_ODB)"
foreach path $liberty_files {
    read_liberty $path
}
read_db $::env(CLOCK_REPORT_ODB)
puts "clock-tree-report: parasitics $spef"
read_spef $spef

proc cell_kind {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        return other
    }
    if {[get_property $cell is_memory]} {
        return memory
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    foreach pin [get_pins -of_objects $inst] {
        set port [$pin liberty_port]
        if {[get_property $port is_register_clock]} {
            return register
        }
        if {[get_property $port is_clock]} {
            return gate
        }
    }
    return other
}

proc connected {pin side} {
    set found {}
    if {[$pin net] eq "NULL" && ![$pin is_top_level_port]} {
        return $found
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$side eq "driver" ? [$other is_driver] : ([$other is_load] && ![$other is_top_level_port])} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

proc tied_off {pin} {
    set drivers [connected $pin driver]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
        return 0
    }
    foreach other [get_pins -of_objects [[lindex $drivers 0] instance]] {
        if {[get_property $other direction] eq "input"} {
            return 0
        }
    }
    return 1
}

# Find the clock pins of the registers and SRAMs
# The SRAM clock pins are the clock pins of the memory masters, less those tied to a constant (the BIST clocks).
set sinks {}
set tied 0
foreach cell [get_lib_cells */*] {
    set clock_ports {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $cell is_memory] ? [get_property $port is_clock] : [get_property $port is_register_clock]} {
            lappend clock_ports [get_property $port name]
        }
    }
    if {[llength $clock_ports] == 0} {
        continue
    }
    set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
    foreach inst [get_cells -quiet -filter "ref_name == [get_property $cell name]" *] {
        foreach port $clock_ports {
            set pin [sta::find_pin [get_full_name $inst]/$port]
            if {$kind eq "sram" && [$pin net] ne "NULL" && [tied_off $pin]} {
                incr tied
                continue
            }
            dict set sinks [get_full_name $pin] kind $kind
        }
    }
}
puts "clock-tree-report: [dict size $sinks] register and SRAM clock pins, $tied SRAM clock pins tied off"

# Trace each clock pin up to its port
# Buffers, inverters and clock gates are passed. Each driver pin is kept with its port, whether a clock gate
# lies above it and the number of inverters above it.
set above {}
set trees {}
proc climb {driver} {
    global above trees
    set name [get_full_name $driver]
    if {[dict exists $above $name]} {
        return [dict get $above $name]
    }
    if {[$driver is_top_level_port]} {
        set result [list $name 0 0]
        dict set trees $name {cells {} gates {} drivers {}}
    } else {
        set inst [$driver instance]
        set kind [cell_kind $inst]
        set input ""
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {$kind in {buffer inverter} || ($kind eq "gate" && [get_property [$pin liberty_port] is_clock])} {
                set input $pin
            }
        }
        if {$input eq ""} {
            stop "clock tree passes [get_full_name $inst] ([get_property $inst ref_name]), which is no buffer, inverter or clock gate"
        }
        set sources [connected $input driver]
        if {[llength $sources] != 1} {
            stop "clock tree input [get_full_name $input] has [llength $sources] drivers"
        }
        lassign [climb [lindex $sources 0]] root gated inversions
        set result [list $root [expr {$gated || $kind eq "gate"}] [expr {$inversions + ($kind eq "inverter")}]]
        dict set trees $root [expr {$kind eq "gate" ? "gates" : "cells"}] [get_full_name $inst] [get_property $inst ref_name]
    }
    dict set trees [lindex $result 0] drivers $name 1
    dict set above $name $result
    return $result
}

dict for {name sink} $sinks {
    set drivers [connected [sta::find_pin $name] driver]
    if {[llength $drivers] != 1} {
        stop "clock pin $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    lassign [climb $driver] root gated inversions
    if {$inversions % 2} {
        stop "clock pin $name is reached through an odd number of inverters"
    }
    dict set sinks $name root $root
    dict set sinks $name gated $gated
    dict set sinks $name driver [get_full_name $driver]
    dict set sinks $name driver_cell [expr {[$driver is_top_level_port] ? "" : [get_full_name [$driver instance]]}]
}

# List the buffers and inverters below a pin that reach no clock pin, or return nothing when one of them does
proc unused_below {pin} {
    set inst [$pin instance]
    if {[cell_kind $inst] ni {buffer inverter}} {
        return {}
    }
    set found [list [get_full_name $inst] [get_property $inst ref_name]]
    foreach load [connected [get_pins -of_objects $inst -filter "direction == output"] load] {
        set below [unused_below $load]
        if {[llength $below] == 0} {
            return {}
        }
        lappend found {*}$below
    }
    return $found
}

# Check every load of the tree nets
# Buffers and inverters that reach no clock pin are kept apart as unused: the dummy loads that the tree builder
# adds to balance a net, and the branches that the SRAMs' early taps left without sinks.
dict for {root tree} $trees {
    dict set trees $root unused {}
    foreach driver [dict keys [dict get $tree drivers]] {
        foreach pin [connected [sta::find_pin $driver] load] {
            set inst_name [get_full_name [$pin instance]]
            if {[dict exists $sinks [get_full_name $pin]] || [dict exists $tree cells $inst_name]
                || [dict exists $tree gates $inst_name]} {
                continue
            }

            # Count the antenna diodes that the router put on tree nets
            if {[string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} {
                dict set trees $root diodes $inst_name 1
                continue
            }
            set unused [unused_below $pin]
            if {[llength $unused] == 0} {
                stop "clock tree of $root reaches [get_full_name $pin] ([get_property [$pin instance] ref_name]), which is no tree cell, unused buffer or clock pin"
            }
            dict for {name cell} $unused {
                dict set trees $root unused $name $cell
            }
        }
    }
    if {![dict exists $trees $root diodes]} {
        dict set trees $root diodes {}
    }
    puts [format "clock-tree-report: traced port %s, %d buffers and inverters, %d clock gates, %d unused, %d antenna diodes, %d nets" \
        $root [dict size [dict get $trees $root cells]] [dict size [dict get $trees $root gates]] \
        [dict size [dict get $trees $root unused]] [dict size [dict get $trees $root diodes]] [dict size [dict get $trees $root drivers]]]
}

# Check the parasitics of every tree net
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} {
        stop "unparsed line in the parasitic annotation report: '$line'"
    }
    if {[dict exists $above $driver]} {
        puts "clock-tree-report: clock net of $driver has no parasitics"
        incr unannotated
    }
}
if {$unannotated} {
    stop "clock tree nets without parasitics from $spef: $unannotated"
}
puts "clock-tree-report: [dict size $above] clock tree nets annotated"

# Read the switching activity
# Power is computed before the clocks are defined, because with clocks the timer replaces the activity of every
# clock net by the full clock rate, gated nets included.
puts "clock-tree-report: activity $activity_file"
namespace eval ::so {}
source $activity_file

# Tell whether a pin is driven by an SRAM output, through buffers and inverters only
proc from_memory {pin} {
    set drivers [connected $pin driver]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
        return 0
    }
    set inst [[lindex $drivers 0] instance]
    switch [cell_kind $inst] {
        memory {
            return 1
        }
        buffer -
        inverter {
            return [from_memory [get_pins -of_objects $inst -filter "direction == input"]]
        }
    }
    return 0
}

# Check that every pin has its activity from the file
# The timer keeps the nets behind an SRAM output at an unknown activity, whatever is set on them. Such register
# inputs are counted, since they only weight the clock pin's power by the state of D.
set sram_fed 0
proc check_activity {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            continue
        }
        if {[cell_kind $inst] eq "register" && [get_property $pin direction] eq "input" && [from_memory $pin]} {
            incr ::sram_fed
            continue
        }
        stop "pin [get_full_name $pin] has no activity from $::activity_file"
    }
}

proc add_power {root group inst} {
    global power
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    foreach part {internal switching leakage} {
        dict set power $root $group $part [expr {[dict get $power $root $group $part] + [set $part]}]
    }
}

# Sum the power of the tree cells
set power {}
dict for {root tree} $trees {
    foreach group {cells gates unused registers} {
        dict set power $root $group {internal 0.0 switching 0.0 leakage 0.0}
    }
    foreach group {cells gates unused} {
        foreach name [dict keys [dict get $tree $group]] {
            set inst [sta::find_instance $name]
            check_activity $inst
            add_power $root $group $inst
        }
    }
}

# Sum the clock pin power of the registers
# Every other register pin is set to no toggles at its measured duty, so that only the clock pin's internal
# power is left. This comes last, because it changes the activity of the data nets. The duties are read before
# the first change, because reading after a change makes the timer propagate the activity again.
set registers {}
dict for {name sink} $sinks {
    if {[dict get $sink kind] eq "register"} {
        dict set registers [[sta::find_pin $name] instance] [dict get $sink root]
    }
}
set duties {}
foreach inst [dict keys $registers] {
    check_activity $inst
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property [$pin liberty_port] is_register_clock]} {
            continue
        }
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0 $duty
}
dict for {inst root} $registers {
    add_power $root registers $inst
}
puts "clock-tree-report: power summed, $sram_fed register inputs driven by SRAM outputs without activity"

# Define the clocks on the built tree
set ::clock_tree_built 1
source $::env(CLOCK_REPORT_SDC)

# Report insertion delays without the OCV derates, as the tree's nominal figures
unset_timing_derate

set clocks {}
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    if {![get_property $clock is_propagated]} {
        stop "clock $name is not propagated"
    }
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        stop "clock $name has [llength $sources] sources, one port expected"
    }
    set root [get_full_name [lindex $sources 0]]
    if {![dict exists $trees $root]} {
        stop "clock $name: no clock pin is reached from its source $root"
    }
    if {[dict exists $clocks $root]} {
        stop "clocks [dict get $clocks $root] and $name share port $root"
    }
    dict set clocks $root $name
}
if {[dict size $clocks] == 0} {
    stop "the constraints define no clock"
}
foreach root [dict keys $trees] {
    if {![dict exists $clocks $root]} {
        stop "clock pins are reached from $root, which carries no clock"
    }
}

# Compare the traced registers with the timed ones
dict for {root clock} $clocks {
    set timed [llength [all_registers -clock $clock -clock_pins]]
    set traced 0
    dict for {name sink} $sinks {
        incr traced [expr {[dict get $sink root] eq $root}]
    }
    if {$timed != $traced} {
        stop "clock $clock: $traced clock pins traced, $timed timed"
    }
}

proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc print {clock words} {
    puts "clock $clock corner $::corner $words"
}

# Sinks allowed on one leaf
set leaf_limit 8

set area_of {}
dict for {root clock} $clocks {
    set tree [dict get $trees $root]

    # Insertion delay at the registers and SRAMs
    set groups {registers {} registers_ungated {} registers_gated {} srams {}}
    set leaves {}
    set off_leaves 0
    dict for {name sink} $sinks {
        if {[dict get $sink root] ne $root} {
            continue
        }
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            stop "clock pin $name has no clock arrival ($arrival)"
        }
        if {[dict get $sink kind] eq "sram"} {
            dict lappend groups srams $arrival
            continue
        }
        dict lappend groups registers $arrival
        dict lappend groups [expr {[dict get $sink gated] ? "registers_gated" : "registers_ungated"}] $arrival
        set driver [dict get $sink driver]
        if {[dict exists $tree cells [dict get $sink driver_cell]]} {
            dict set leaves $driver 1
        } else {
            incr off_leaves
        }
    }
    if {[llength [dict get $groups registers]] == 0} {
        stop "clock $clock reaches no registers"
    }
    set skews {}
    set means {}
    dict for {group values} $groups {
        if {[llength $values] == 0} {
            print $clock "$group count 0"
            continue
        }
        lassign [spread $values] low mean high
        print $clock [format "%s count %d min %.3f mean %.3f max %.3f" $group [llength $values] $low $mean $high]
        dict set means $group $mean
        if {$group ne "srams"} {
            append skews [format " %s %.3f" $group [expr {$high - $low}]]
        }
    }
    print $clock "skew$skews"
    if {[dict exists $means srams]} {
        print $clock [format "sram_offset %.3f" [expr {[dict get $means srams] - [dict get $means registers]}]]
    } else {
        print $clock "sram_offset none"
    }

    # Free sinks on the leaves
    if {[dict size $leaves] == 0} {
        stop "clock $clock has no leaf buffers"
    }
    set histogram {}
    set free 0
    set load_kinds {clock_pins 0 unused 0 tree_cells 0}
    foreach driver [dict keys $leaves] {
        set loads [connected [sta::find_pin $driver] load]
        dict incr histogram [llength $loads]
        incr free [expr {$leaf_limit - [llength $loads]}]
        foreach pin $loads {
            set inst_name [get_full_name [$pin instance]]
            if {[dict exists $sinks [get_full_name $pin]]} {
                dict incr load_kinds clock_pins
            } elseif {[dict exists $tree unused $inst_name]} {
                dict incr load_kinds unused
            } else {
                dict incr load_kinds tree_cells
            }
        }
    }
    set bins {}
    foreach count [lsort -integer [dict keys $histogram]] {
        lappend bins $count:[dict get $histogram $count]
    }
    print $clock "leaves count [dict size $leaves] free $free histogram [join $bins ,] loads $load_kinds registers_off_leaves $off_leaves"

    # Tree cells by type
    foreach {group label} {cells buffers gates clock_gates unused unused} {
        set types {}
        dict for {inst cell} [dict get $tree $group] {
            dict incr types $cell
        }
        set count 0
        set area 0.0
        foreach cell [lsort [dict keys $types]] {
            if {![dict exists $area_of $cell]} {
                dict set area_of $cell [get_property [lindex [get_lib_cells */$cell] 0] area]
            }
            set cell_area [expr {[dict get $types $cell] * [dict get $area_of $cell]}]
            print $clock [format "%s %s count %d area %.1f" $label $cell [dict get $types $cell] $cell_area]
            incr count [dict get $types $cell]
            set area [expr {$area + $cell_area}]
        }
        if {$group eq "cells" && $count == 0} {
            stop "clock $clock has no buffers or inverters"
        }
        print $clock [format "%s total count %d area %.1f" $label $count $area]
    }

    # Power in mW
    set total 0.0
    foreach {group label} {cells buffers gates clock_gates unused unused} {
        set figures [dict get $power $root $group]
        print $clock [format "power %s internal %.4f switching %.4f leakage %.4f" $label \
            [expr {1e3 * [dict get $figures internal]}] [expr {1e3 * [dict get $figures switching]}] \
            [expr {1e3 * [dict get $figures leakage]}]]
        set total [expr {$total + [dict get $figures internal] + [dict get $figures switching]}]
    }
    set clock_pins [dict get $power $root registers internal]
    print $clock [format "power registers_clock_pin internal %.4f" [expr {1e3 * $clock_pins}]]
    set total [expr {$total + $clock_pins}]
    print $clock [format "power total %.4f source opensta activity %s" [expr {1e3 * $total}] $activity_file]
}

puts "clock-tree-report: done"
