# Useful skew at the worst functional endpoints of the routed design
#
# Sourced by repair.tcl after the setup repair by sizing, with the functional mode's case analysis set. The worst
# endpoints of the base are the lane's partial sums (g_lane[0].u_lane.partial_i and partial_q): on 2c10be1's
# final database with the clock pin step, 13 of them stayed under the 0.45 ns target after sizing, the worst at
# +0.229 ns, while every path that they launch had more than 5.3 ns to spare and hold into them 0.25 to 0.66 ns.
# The tree stage's useful skew judged them on placement estimates; this step judges them on the extraction.
#
# Each register endpoint under the setup margin gets a cell of its own in front of its clock pin: the first of
# the list that brings the endpoint to the margin, or else the one that gains it the most, as long as the paths
# that the register launches keep the margin and hold into it keeps the hold margin. Where none of the cells
# qualifies, the register is connected back to its leaf. A register behind a cell of the first pass may get a
# longer cell of the list in the second pass, judged on the first pass's extraction. Registers on port paths are
# left alone, since sign-off holds them within 0.5 ns of the registers' mean clock arrival. Hold on the scan input
# is left to the hold repair that follows, which runs with the test inputs free.

namespace eval ::endpoint_skew {
    variable cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
    variable endpoint_limit 60
}

# The clock net and the driver of a register's clock pin
proc ::endpoint_skew::clock_driver {clock_pin} {
    set net [get_nets -of_objects $clock_pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    return [list $net $driver]
}

# Try the cells in their order, from the shortest delay up, in front of a register's clock pin: the first that
# brings its data pin to the setup margin, else the one that gains the most. A cell that takes the hold into the
# register under the hold margin, or the paths that it launches under the setup margin, ends the search, since the
# longer ones would do the same. Returns the cell, or nothing when none gains.
proc ::endpoint_skew::try_cells {buffer candidates data_pin output_pin setup_before setup_margin hold_margin} {
    set best ""
    set best_setup $setup_before
    foreach cell $candidates {
        replace_cell $buffer [lindex [get_lib_cells $cell] 0]
        set setup [get_property $data_pin slack_max]
        set hold [get_property $data_pin slack_min]
        set launched [get_property $output_pin slack_max]
        if {$hold < $hold_margin || $launched < $setup_margin} {
            break
        }
        if {$setup > $best_setup} {
            set best $cell
            set best_setup $setup
        }
        if {$setup >= $setup_margin} {
            break
        }
    }
    return $best
}

proc ::endpoint_skew::run {block pass setup_margin hold_margin} {
    variable cells
    variable endpoint_limit
    set registers [::port_registers]

    # Register endpoints under the margin, worst first
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1 \
                      -sort_by_slack] {
        if {[get_property $path slack] >= $setup_margin} {
            break
        }
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {![string match sg13g2_sdf* [get_property $inst ref_name]]} {
            continue
        }
        lappend endpoints [get_full_name $inst]
    }
    puts "endpoint-skew: [llength $endpoints] register endpoints under $setup_margin ns"

    set kept 0
    foreach name $endpoints {
        set data_pin [get_pins $name/D]
        set clock_pin [get_pins $name/CLK]
        set output_pin [get_pins $name/Q]
        if {[dict exists $registers $name]} {
            puts "endpoint-skew: $name is on a port path, left alone"
            continue
        }
        lassign [clock_driver $clock_pin] leaf_net leaf_driver
        set leaf_cell [get_cells -of_objects $leaf_driver]
        set setup_before [get_property $data_pin slack_max]
        set hold_before [get_property $data_pin slack_min]
        set arrival_before [get_property $clock_pin arrival_max_rise]

        # A cell of an earlier pass may give way to a longer one of the list
        if {[string match endpoint_skew_* [get_full_name $leaf_cell]]} {
            set current [get_property $leaf_cell ref_name]
            set candidates [lrange $cells [expr {[lsearch -exact $cells $current] + 1}] end]
            set best [try_cells $leaf_cell $candidates $data_pin $output_pin $setup_before $setup_margin $hold_margin]
            if {$best eq ""} {
                replace_cell $leaf_cell [lindex [get_lib_cells $current] 0]
                puts "endpoint-skew: $name at [format %.3f $setup_before] ns behind $current\
                      ([get_full_name $leaf_cell]): no longer cell qualifies"
                continue
            }
            replace_cell $leaf_cell [lindex [get_lib_cells $best] 0]
            incr kept
            puts "endpoint-skew: $name from [format %.3f $setup_before] to [format %.3f [get_property $data_pin slack_max]]\
                  ns, [get_full_name $leaf_cell] from $current to $best, hold [format %.3f $hold_before] to\
                  [format %.3f [get_property $data_pin slack_min]] ns"
            continue
        }

        set buffer_name endpoint_skew_${pass}_[incr ::endpoint_skew::count]
        insert_buffer -buffer_cell [lindex $cells 0] -net $leaf_net -load_pins $clock_pin \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        lassign [clock_driver $clock_pin] buffer_net buffer_driver
        set buffer [get_cells -of_objects $buffer_driver]
        if {![string match ${buffer_name}* [get_full_name $buffer]]} {
            error "endpoint-skew: the cell in front of $name is [get_full_name $buffer], not $buffer_name"
        }
        set best [try_cells $buffer $cells $data_pin $output_pin $setup_before $setup_margin $hold_margin]
        if {$best eq ""} {
            # Connect the register back to its leaf
            set db_inst [sta::sta_to_db_inst $buffer]
            set db_net [sta::sta_to_db_net $buffer_net]
            set leaf_db_net [sta::sta_to_db_net $leaf_net]
            set db_pin [sta::sta_to_db_pin $clock_pin]
            $db_pin disconnect
            $db_pin connect $leaf_db_net
            odb::dbInst_destroy $db_inst
            odb::dbNet_destroy $db_net
            puts "endpoint-skew: $name at [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns:\
                  no cell qualifies, left on its leaf"
            continue
        }
        replace_cell $buffer [lindex [get_lib_cells $best] 0]
        incr kept
        puts "endpoint-skew: $name from [format %.3f $setup_before] to [format %.3f [get_property $data_pin slack_max]]\
              ns behind $best ([get_full_name $buffer]), clock [format %.3f $arrival_before] to\
              [format %.3f [get_property $clock_pin arrival_max_rise]] ns, hold [format %.3f $hold_before] to\
              [format %.3f [get_property $data_pin slack_min]] ns, launched paths\
              [format %.3f [get_property $output_pin slack_max]] ns"
    }
    puts "endpoint-skew: $kept delay cells kept"
    return $kept
}

set ::endpoint_skew::count 0
::endpoint_skew::run $block $::env(REPAIR_PASS) $::env(REPAIR_SETUP_MARGIN) $::env(REPAIR_HOLD_MARGIN)
