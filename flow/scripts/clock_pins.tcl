# Clock pin slew and port register arrival on the routed tree
#
# Sourced by repair.tcl after the clock drivers are split, with every corner's parasitics read. The tree stage
# judges its delay cells on placement estimates at the slow corner against the constraints' 0.5 ns, while
# sign-off holds every clock pin to 150 ps at the typical corner: at 2c10be1 a useful-skew sg13g2_dlygate4sd3_1
# that drove 8 clock pins gave them 163.8 ps, and one with 6 pins 161.7 ps. Each delay cell that drives more
# than delay_fanout_limit clock pins gets a clone beside it on the same input net for each further group.
#
# The gate skew delays whole gated branches and so raises the registers' mean clock arrival. A register on a
# port path that it left alone can end up ahead of the new mean by more than sign-off's 0.5 ns (0.533 ns at
# 2c10be1, on two chain ends of the combine row set). Each such register gets the first cell of the list in front
# of its clock pin that brings it within port_budget of the mean, without passing the mean by more than that.

namespace eval ::clock_pins {
    variable delay_fanout_limit 4
    variable port_budget 0.45
    variable port_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
}

# Mean clock arrival of the scan flip-flops on clk, at the latest corner
proc ::clock_pins::mean_arrival {} {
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
        error "clock-pins: no register clock arrival"
    }
    return [expr {$sum / $count}]
}

# Split delay cells over the fanout limit
proc ::clock_pins::split_delay_cells {block} {
    variable delay_fanout_limit
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] <= $delay_fanout_limit} {
            continue
        }

        # Order the sinks along their longer spread
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set ordered {}
        foreach iterm $sinks {
            lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
        }
        set ordered [lsort -integer -index 0 $ordered]

        # Give each further group a clone on the same input net
        set groups [expr {([llength $sinks] + $delay_fanout_limit - 1) / $delay_fanout_limit}]
        set group_size [expr {([llength $sinks] + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set name "[$inst getName]_split_$group"
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            $clone setOrient [$inst getOrient]
            $clone setLocation {*}[$inst getLocation]
            $clone setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set clone_net [odb::dbNet_create $block "[$net getName]_split_$group"]
            $clone_net setSigType CLOCK
            [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
            set first [expr {$group * $group_size}]
            set last [expr {min($first + $group_size, [llength $ordered]) - 1}]
            foreach entry [lrange $ordered $first $last] {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
            puts "clock-pins: [$inst getName] drove [llength $sinks] clock pins: $name takes\
                  [expr {$last - $first + 1}]"
        }
    }
    puts "clock-pins: $clones delay cell clones"
    return $clones
}

# Delay port registers that run ahead of the mean
proc ::clock_pins::pull_port_registers {} {
    variable port_budget
    variable port_cells
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set registers [::port_registers]
    set mean [mean_arrival]
    set early {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_cells -of_objects $pin]
        if {![dict exists $registers [get_full_name $inst]]} {
            continue
        }
        if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival < $mean - $port_budget} {
            lappend early $pin
        }
    }
    puts "clock-pins: [dict size $registers] port registers, mean arrival [format %.3f $mean] ns,\
          [llength $early] more than $port_budget ns ahead"
    set count 0
    foreach pin $early {
        set name [get_full_name $pin]
        set before [get_property $pin arrival_max_rise]
        incr count
        insert_buffer -buffer_cell [lindex $port_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name port_pull_$count -net_name port_pull_net_$count
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set buffer [get_cells -of_objects $driver]
        set kept ""
        foreach cell $port_cells {
            replace_cell $buffer [lindex [get_lib_cells $cell] 0]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival >= $mean - $port_budget && $arrival <= $mean + $port_budget} {
                set kept $cell
                break
            }
        }
        if {$kept eq ""} {
            utl::error FLW 977 "No cell of $port_cells brings $name within $port_budget ns of the mean."
        }
        puts "clock-pins: $name from [format %.3f $before] to [format %.3f $arrival] ns behind $kept\
              ([get_full_name $buffer])"
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    return $count
}

::clock_pins::split_delay_cells $block
source $::env(FLOW_DIR)/scripts/port_registers.tcl
::clock_pins::pull_port_registers
