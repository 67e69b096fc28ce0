# Scan chain stitching

set ::block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

# Give an output pin a net if it has none
proc output_net {inst name} {
    set iterm [pin $inst $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$name"]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Add a buffer near a port
proc port_buffer {bterm name} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [port_location $bterm] x y
    $inst setLocation $x [expr {max($y, [[$::block getCoreArea] yMin])}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the net behind an input port's buffer, adding the buffer if the port has none
proc input_net {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [output_net $inst X]
        }
    }
    if {[llength $loads] == 0} {
        set buffer [port_buffer $bterm "scan_input_buffer_[regsub -all {\W} $port _]"]
        [pin $buffer A] connect $net
        return [output_net $buffer X]
    }
    return $net
}

# Remove a tie cell that no longer drives anything
proc drop_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Drive an output port from a net, through the port's buffer, replacing the constant that the RTL gives it
proc drive_output {port net} {
    set bterm [$::block findBTerm $port]
    set port_net [$bterm getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [pin [$driver getInst] A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        drop_tie $old
        return
    }
    if {$driver ne ""} {
        $driver disconnect
        drop_tie $port_net
    }
    set buffer [port_buffer $bterm "scan_output_buffer_[regsub -all {\W} $port _]"]
    [pin $buffer X] connect $port_net
    [pin $buffer A] connect $net
}

# Collect the scan flip-flops by clock
set domains [dict create]
set flops [dict create]
foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [pin $inst CLK]]
    if {$source eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend domains $source $inst
    dict set flops [$inst getName] $inst
}
dict for {source members} $domains {
    puts "Scan: [llength $members] flip-flops on $source"
}
foreach source [dict keys $domains] {
    if {$source ni {clk pclk}} {
        error "flip-flops clocked from port $source, which has no chain"
    }
}

# Pair each synchronizer's first stage with the flop it feeds
# A first stage must feed only its second stage, so the chain takes the two in a row and never ends on the first.
proc units {members} {
    set follows [dict create]
    set seconds [dict create]
    foreach inst $members {
        if {![string match *stage1* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[output_net $inst Q] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "synchronizer stage [$inst getName] does not feed exactly one flip-flop"
        }
        set second [[lindex $loads 0] getInst]
        dict set follows [$inst getName] $second
        dict set seconds [$second getName] 1
    }
    set units {}
    foreach inst $members {
        if {[dict exists $seconds [$inst getName]]} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $follows [$inst getName]]} {
            lappend unit [dict get $follows [$inst getName]]
        }
        lappend units [list {*}[location $inst] $unit]
    }
    return $units
}

proc unit_flops {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Order one chain up the western half of its strip and back down the eastern half
proc serpentine {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set up [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $up $down] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

# Cut the core domain into strips of equal length, west to east
set core_units [lsort -integer -index 0 [units [dict get $domains clk]]]
set core_chains [expr {$chain_count - 1}]
set total [unit_flops $core_units]
set chains {}
set strip {}
set taken 0
foreach unit $core_units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= $total * ([llength $chains] + 1) / $core_chains && [llength $chains] < $core_chains - 1} {
        lappend chains [serpentine $strip]
        set strip {}
    }
}
lappend chains [serpentine $strip]

# Give the APB domain the last chain
lappend chains [serpentine [units [dict get $domains pclk]]]

# Stitch each chain from its scan input to its scan output
set enable [input_net scan_en]
foreach flop [dict values $flops] {
    set sce [pin $flop SCE]
    $sce disconnect
    $sce connect $enable
}
set index 0
foreach chain $chains {
    set previous [input_net "scan_in\[$index\]"]
    foreach flop $chain {
        set scd [pin $flop SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $flop Q]
    }
    drive_output "scan_out\[$index\]" $previous
    puts "Scan: chain $index has [llength $chain] flip-flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
