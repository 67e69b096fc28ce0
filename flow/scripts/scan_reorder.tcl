# Scan chain order by clock leaf

# The chains were stitched by location before the clock tree existed, so a link often joins flip-flops on
# different leaves, whose skew then needs a delay cell on the scan input. Each chain keeps its flip-flops,
# but they are now taken leaf by leaf: the leaves in a nearest-neighbour walk from the chain's scan input,
# and the flip-flops of a leaf in the same way. A synchronizer's two stages stay together.
set ::order_block [ord::get_db_block]

proc order_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a port through its buffer
proc order_port_net {name} {
    set net [[$::order_block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Find what a net feeds through repeaters: the scan inputs and the scan output buffer
# Placement repair may have put a buffer between a flip-flop's output and the next scan input.
proc order_reach {net out_buffer} {
    set flops {}
    set repeaters {}
    set reaches_out 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$inst eq $out_buffer} {
                set reaches_out 1
            } elseif {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
                lappend flops [list $inst $iterm]
            } elseif {[string match sg13g2_buf_* $master] && ![string match scan_* [$inst getName]]} {
                lappend repeaters $inst
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $flops $repeaters $reaches_out]
}

# Remove repeaters that drive nothing any more
proc order_sweep {repeaters} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $repeaters {
            if {[lsearch -exact $::order_removed $inst] >= 0} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
                continue
            }
            lappend ::order_removed $inst
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# Walk from a point through a list of items, each time to the nearest one left
proc order_walk {start items} {
    set left $items
    set order {}
    lassign $start x y
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set item [lindex $left $best]
        lappend order $item
        lassign $item x y
        set left [lreplace $left $best $best]
    }
    return $order
}

set order_links_before 0
set order_links_after 0
set order_chains 0
set order_repeaters {}
set ::order_removed {}
for {set index 0} {[$::order_block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {

    # Read the chain as stitched
    set out_net [[$::order_block findBTerm "scan_out\[$index\]"] getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq "" || ![string match sg13g2_buf_* [[$out_buffer getMaster] getName]]} {
        error "scan_out\[$index\] has no output buffer"
    }
    set head [order_port_net "scan_in\[$index\]"]
    set chain {}
    set net $head
    while 1 {
        lassign [order_reach $net $out_buffer] found repeaters reaches_out
        lappend order_repeaters {*}$repeaters
        if {[llength $found] > 1} {
            error "chain $index: net [$net getName] reaches [llength $found] scan inputs"
        }
        if {[llength $found] == 0} {
            break
        }
        lassign [lindex $found 0] flop scd
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {!$reaches_out} {
        error "chain $index ends at [$net getName], which does not reach scan_out\[$index\]"
    }

    # Group the units by leaf
    set leaves [dict create]
    set previous_leaf ""
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set flop [lindex $chain $position]
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr order_links_before
        }
        set previous_leaf $leaf
        set unit [list $flop]
        if {[string match *stage1* [$flop getName]]} {
            incr position
            lappend unit [lindex $chain $position]
        }
        dict lappend leaves $leaf [list {*}[order_location $flop] $unit]
    }

    # Order the leaves, then the units of each leaf
    set groups {}
    dict for {leaf units} $leaves {
        set sum_x 0
        set sum_y 0
        foreach unit $units {
            incr sum_x [lindex $unit 0]
            incr sum_y [lindex $unit 1]
        }
        lappend groups [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}] $units]
    }
    set start [order_location [lindex $chain 0]]
    set order {}
    foreach group [order_walk $start $groups] {
        foreach unit [order_walk $start [lindex $group 2]] {
            lappend order {*}[lindex $unit 2]
            set start [lrange $unit 0 1]
        }
    }
    if {[llength $order] != [llength $chain]} {
        error "chain $index: [llength $order] flip-flops ordered of [llength $chain]"
    }

    # Stitch again
    set net $head
    set previous_leaf ""
    foreach flop $order {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [[$flop findITerm Q] getNet]
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr order_links_after
        }
        set previous_leaf $leaf
    }
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $net
    incr order_chains
}
set order_swept [order_sweep $order_repeaters]
utl::info FLW 940 "Scan order: $order_chains chains, links across leaves $order_links_before before,\
    $order_links_after after, $order_swept repeaters left without loads removed."
