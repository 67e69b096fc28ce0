# Useful skew at the setup endpoints that the tree leaves short
#
# The tree builder balances the branches behind clock gates against the free ones only coarsely, so a capture
# flip-flop can sit on a leaf a few hundred picoseconds ahead of the flip-flop that launches into it. For each
# flip-flop whose data input still misses USEFUL_SKEW_TARGET, this takes it off its leaf onto a cell of its own
# (insert_buffer -load_pins, one cell for the flip-flops of one leaf), and keeps the cell of the list below
# that leaves the best of the endpoints' setup slack and the slack of the paths that those flip-flops launch.
# A cell that gains nothing is taken out again. Hold into the moved flip-flops is repaired after this.
#
# Sourced by post_cts.tcl with scan_en and test_mode held at 0, after each setup repair; hold repair follows.

namespace eval ::useful_skew {
    variable cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    variable target $::env(USEFUL_SKEW_TARGET)
    variable margin $::env(USEFUL_SKEW_MARGIN)
    variable max_endpoints 400
    variable slew_limit 0.45
    variable count
    if {![info exists count]} {
        set count 0
    }
}

# Worst setup slack of the paths that a flip-flop launches (its Q pins)
proc ::useful_skew::launch_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst setup slack at a flip-flop's data pins
proc ::useful_skew::capture_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name in {D SCD}} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc ::useful_skew::group_score {insts} {
    set worst 1e9
    foreach inst $insts {
        set worst [expr {min($worst, [capture_slack $inst], [launch_slack $inst] - $::useful_skew::margin)}]
    }
    return $worst
}

proc ::useful_skew::clock_slew {insts} {
    set worst 0.0
    foreach inst $insts {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc ::useful_skew::run {} {
    variable cells
    variable target
    variable max_endpoints
    variable slew_limit
    variable count

    # Flip-flops whose data input misses the target, grouped by the clock net that reaches them; registers on
    # port paths stay on their leaves (gate_skew.tcl)
    set ports [::port_registers]
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 \
                      -slack_max $target] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {![string match sg13g2_sdf* $master] || [get_property $pin lib_pin_name] ni {D SCD}} {
            continue
        }
        if {[dict exists $ports [get_full_name $inst]]} {
            continue
        }
        set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        set net [get_nets -of_objects $clock_pin]
        dict lappend groups [get_full_name $net] $inst
    }
    puts "useful-skew: [dict size $groups] clock nets with flip-flops short of $target ns"

    dict for {net insts} $groups {
        set insts [lsort -unique $insts]
        # Room: the launched paths must keep the margin after the delay
        set room 1e9
        foreach inst $insts {
            set room [expr {min($room, [launch_slack $inst] - $::useful_skew::margin)}]
        }
        set before [group_score $insts]
        if {$room < 0.08} {
            puts "useful-skew: $net: [llength $insts] flip-flops, no room ([format %.3f $room] ns), left"
            continue
        }
        set clock_pins {}
        foreach inst $insts {
            lappend clock_pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        }
        incr count
        set result [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets $net] -load_pins $clock_pins \
                        -buffer_name useful_skew_$count -net_name useful_skew_net_$count]
        # The buffer drives the first flip-flop's clock pin now
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] \
                                -filter "direction == output"] 0]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        puts "useful-skew: $net: $buffer inserted"
        set best_cell ""
        set best_score $before
        foreach cell $cells {
            replace_cell [get_cells $buffer] [lindex [get_lib_cells $cell] 0]
            estimate_parasitics -placement
            set score [group_score $insts]
            set slew [clock_slew $insts]
            if {$slew <= $slew_limit && $score > $best_score + 0.005} {
                set best_cell $cell
                set best_score $score
            }
        }
        if {$best_cell eq ""} {
            # Take the cell out: its input net drives the flip-flops again
            set inst [get_cells $buffer]
            set out_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            set db_inst [[ord::get_db_block] findInst $buffer]
            set db_out [[ord::get_db_block] findNet [get_full_name $out_net]]
            set db_in [[ord::get_db_block] findNet $net]
            foreach iterm [$db_out getITerms] {
                if {[$iterm getInst] ne $db_inst} {
                    $iterm disconnect
                    $iterm connect $db_in
                }
            }
            odb::dbInst_destroy $db_inst
            odb::dbNet_destroy $db_out
            estimate_parasitics -placement
            puts "useful-skew: $net: [llength $insts] flip-flops, no cell gains ([format %.3f $before] ns), left"
        } else {
            replace_cell [get_cells $buffer] [lindex [get_lib_cells $best_cell] 0]
            estimate_parasitics -placement
            puts "useful-skew: $net: [llength $insts] flip-flops behind $best_cell,\
                  [format %.3f $before] to [format %.3f $best_score] ns"
        }
    }
}

::useful_skew::run
