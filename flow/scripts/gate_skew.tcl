# Useful skew at the clock gates whose registers the tree leaves short
#
# The tree builder balances the branches behind clock gates against the free ones only coarsely. In release
# 1.1's run of record (b9c1ee7) the lane's accumulators, each behind a clock gate of the RTL, were clocked
# 0.13 ns ahead of the registers' mean arrival at the slow corner, and the registers that launch into them
# 0.23 ns after it: 122 of the 177 endpoints under +0.395 ns at sign-off were accumulator bits, whose own
# launched paths had 6.7 ns to spare. For each clock gate whose registers miss the target (GATE_SKEW_TARGET)
# while the paths that they launch keep the margin (GATE_SKEW_MARGIN), this puts a delay cell in front of the
# gate's clock pin (insert_buffer -load_pins) and tries the cells of the list from the shortest delay on. It
# keeps the first whose score, the worse of the registers' setup slack and their launched paths' slack less the
# margin, reaches the target (else the best), and takes the cell out again if none gains. The whole gated
# branch moves together, so paths between its registers keep their skew. Hold into the branch is repaired
# after this, by the scan hold step and hold repair. A gate that clocks a register on a port path
# (port_registers.tcl) keeps the cell only while that register takes the clock at most port_budget after the
# registers' mean arrival before the step: sign-off holds those registers within 0.5 ns of the mean, and the
# step's first form, which did not know them, put four chain-end accumulator bits 0.634 ns after it (fd1520e).
#
# Sourced by post_cts.tcl with scan_en and test_mode held at 0, on the built tree before the SRAM clock tap,
# whose lead and the port budgets count from the registers' mean arrival that this moves.

namespace eval ::gate_skew {
    variable cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    variable target $::env(GATE_SKEW_TARGET)
    variable margin $::env(GATE_SKEW_MARGIN)
    variable slew_limit 0.45
    # A register on a port path may take the clock at most this long after the registers' mean arrival before
    # the step (sign-off allows 0.5 ns, and the mean rises as gates are delayed)
    variable port_budget 0.4
    variable count 0
    variable inserted {}
}

# Flip-flops clocked through a net, through the buffers of the tree below it
proc ::gate_skew::registers {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {[string match sg13g2_sdf* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ni {"" NULL}} {
                    lappend found {*}[registers $out_net]
                }
            }
        }
    }
    return $found
}

# Worst setup slack at the registers' data pins, and of the paths that they launch
proc ::gate_skew::slacks {insts} {
    set capture 1e9
    set launch 1e9
    foreach inst $insts {
        foreach pin [get_pins -of_objects $inst] {
            set lib_pin [get_property $pin lib_pin_name]
            if {$lib_pin in {D SCD}} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack ne "INF" && $slack < $capture} {
                    set capture $slack
                }
            } elseif {[get_property $pin direction] eq "output"} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack ne "INF" && $slack < $launch} {
                    set launch $slack
                }
            }
        }
    }
    return [list $capture $launch]
}

proc ::gate_skew::score {insts} {
    lassign [slacks $insts] capture launch
    return [expr {min($capture, $launch - $::gate_skew::margin)}]
}

proc ::gate_skew::clock_slew {insts} {
    set worst 0.0
    foreach inst $insts {
        set slew [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Mean clock arrival (latest, over the loaded corners) at the clock pins of the registers of clk
proc ::gate_skew::mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_cells -of_objects $pin]
        if {![string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $inst] name]]} {
            continue
        }
        if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "gate-skew: no register clock arrival"
    }
    return [expr {$sum / $count}]
}

# Latest clock arrival of the given clock pins after the mean (-1e9 for none)
proc ::gate_skew::port_offset {pins mean} {
    set worst -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival - $mean > $worst} {
            set worst [expr {$arrival - $mean}]
        }
    }
    return $worst
}

proc ::gate_skew::run {} {
    variable cells
    variable target
    variable margin
    variable slew_limit
    variable count
    variable inserted

    set block [ord::get_db_block]
    set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
    set ports [::port_registers]
    set mean [mean_arrival]
    utl::info FLW 954 "Gate skew: [dict size $ports] registers on port paths, registers' mean clock arrival\
        [format %.3f $mean] ns."
    set short 0
    foreach gate $gates {
        set gate_name [get_full_name $gate]
        set clk_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set gclk_pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
        set gclk [get_nets -of_objects $gclk_pin]
        if {$gclk eq "" || [get_nets -of_objects $clk_pin] eq ""} {
            continue
        }
        set insts [registers $gclk]
        if {[llength $insts] == 0} {
            continue
        }
        set port_pins {}
        foreach inst $insts {
            if {[dict exists $ports [get_full_name $inst]]} {
                lappend port_pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
            }
        }
        lassign [slacks $insts] capture launch
        if {$capture >= $target} {
            continue
        }
        incr short
        set before [expr {min($capture, $launch - $margin)}]
        if {$launch - $margin < $capture + 0.08} {
            utl::info FLW 950 "Gate skew: $gate_name: [llength $insts] registers at [format %.3f $capture] ns,\
                launched paths [format %.3f $launch] ns, no room."
            continue
        }
        incr count
        insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $clk_pin] -load_pins $clk_pin \
            -buffer_name gate_skew_$count -net_name gate_skew_net_$count
        set driver_pin [lindex [get_pins -of_objects [get_nets -of_objects $clk_pin] -filter "direction == output"] 0]
        set driver [get_full_name [get_cells -of_objects $driver_pin]]
        set best_cell ""
        set best_score $before
        # The cells go from the shortest delay to the longest: the first that reaches the target is kept, so
        # that hold into the branch loses no more than it must
        # The resizer keeps the placement parasitics of the nets that it edits, so a swap needs no new estimate
        foreach cell $cells {
            replace_cell [get_cells $driver] [lindex [get_lib_cells $cell] 0]
            set score [score $insts]
            if {[port_offset $port_pins $mean] > $::gate_skew::port_budget} {
                continue
            }
            if {[clock_slew $insts] <= $slew_limit && $score > $best_score + 0.005} {
                set best_cell $cell
                set best_score $score
                if {$score >= $target} {
                    break
                }
            }
        }
        if {$best_cell eq ""} {
            # Take the cell out: its input net drives the gate again
            set db_inst [$block findInst $driver]
            set db_out [[$db_inst findITerm X] getNet]
            set db_in [[$db_inst findITerm A] getNet]
            set gate_clk [[sta::sta_to_db_inst $gate] findITerm CLK]
            $gate_clk disconnect
            $gate_clk connect $db_in
            odb::dbInst_destroy $db_inst
            odb::dbNet_destroy $db_out
            estimate_parasitics -placement
            utl::info FLW 951 "Gate skew: $gate_name: [llength $insts] registers, no cell gains\
                ([format %.3f $before] ns), left."
        } else {
            replace_cell [get_cells $driver] [lindex [get_lib_cells $best_cell] 0]
            lappend inserted $driver
            utl::info FLW 952 "Gate skew: $gate_name: [llength $insts] registers behind $best_cell ($driver),\
                [format %.3f $before] to [format %.3f $best_score] ns."
        }
    }
    estimate_parasitics -placement
    utl::info FLW 953 "Gate skew: [llength $gates] clock gates, $short with registers short of $target ns,\
        [llength $inserted] delay cells kept."
}

::gate_skew::run
