# Floorplan and scan check

set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) :
    "$project/build/flow/results/ihp-sg13g2/iapetus_dfe/base/3_place.odb"}]
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$project/flow/config.mk"}]
set passed 0
set failed 0

proc result {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [expr {[llength $problems] - 20}] more"
        }
    } else {
        incr ::passed
        puts "pass $name"
    }
}

# Read the flow's settings
if {![file exists $config] || ![file exists $database]} {
    puts "FAIL inputs: missing [expr {[file exists $config] ? $database : $config}]"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $file
foreach key {TARGET_UTILIZATION UTILIZATION_MIN UTILIZATION_MAX MACRO_CHANNEL SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        puts "FAIL settings: $config has no $key"
        puts "check_floorplan: 0 passed, 1 failed"
        exit 1
    }
}
puts "Checking $database against $config"

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Routing layers
set problems {}
set top_signal [dict get $settings MAX_ROUTING_LAYER]
if {$top_signal ne "Metal5"} {
    lappend problems "signals are routed up to $top_signal, not Metal5"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
    lappend problems "signals start on [dict get $settings MIN_ROUTING_LAYER]"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set supply_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply && $level != $supply_level} {
                lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
            } elseif {!$supply && $level > $top_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" && [$box isVia]} {
                    continue
                }
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
                    lappend problems "supply wire of [$net getName] on [$layer getName]"
                }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend problems "signal [$net getName] routed on [$layer getName]"
                    break
                }
            }
        }
    }
}
set supply_pins 0
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend problems "no block pin $name"
    } else {
        incr supply_pins [llength [$bterm getBPins]]
    }
}
if {$supply_pins == 0} {
    lappend problems "the supply nets have no pin shapes"
}
result "routing layers: signals Metal1 to Metal5, supply pins on TopMetal1" $problems

# Utilization
set problems {}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [dict get $settings UTILIZATION_MIN]
set high [dict get $settings UTILIZATION_MAX]
puts [format "    core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%% (target %s%%, band %s to %s%%)" \
    $core_area $macro_area $cell_area $utilization [dict get $settings TARGET_UTILIZATION] $low $high]
if {$utilization < $low || $utilization > $high} {
    lappend problems [format "utilization %.1f%% is outside %s to %s%%" $utilization $low $high]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.4 || $aspect > 1.6} {
    lappend problems [format "core aspect %.2f, not near 1.5 with the long side east-west" $aspect]
}
result "utilization within the target band" $problems

# Find each macro's role
# Banks are numbered in the order of the indices in their instance names (lane, then bank within the lane).
set found [dict create]
set problems {}
foreach inst $macros {
    set name [$inst getName]
    switch -glob -- [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x32* { set group residual }
        RM_IHPSG13_1P_512x16* { set group symbol }
        RM_IHPSG13_1P_512x32* { set group [expr {[string match -nocase *phase* $name] ? "phase" : "receive"}] }
        default { set group other }
    }
    set key [join [lmap number [regexp -all -inline {\d+} $name] {format %04d $number}] .]
    dict lappend found $group [list $key $inst]
}
set roles [dict create]
dict for {group members} $found {
    set index 0
    foreach member [lsort -index 0 $members] {
        dict set roles $group $index [lindex $member 1]
        incr index
    }
}
foreach {group count} {receive 4 residual 4 symbol 4 phase 1} {
    if {![dict exists $roles $group] || [dict size [dict get $roles $group]] != $count} {
        lappend problems "expected $count $group macros"
    }
}
if {[dict exists $roles other]} {
    lappend problems "unexpected macros [lmap member [dict get $found other] {[lindex $member 1] getName}]"
}
result "13 macros found by master and name" $problems

# Macro orientation and placement
set problems {}
set grid [$tech getManufacturingGrid]
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc role {group index} {
    return [dict get $::roles $group $index]
}
set plan {
    receive 0 MX south receive 1 MX south residual 0 MX south residual 1 MX south
    receive 2 R0 north receive 3 R0 north residual 2 R0 north residual 3 R0 north
    symbol 0 R270 east symbol 1 R270 east symbol 2 R270 east symbol 3 R270 east
    phase 0 R90 west
}
if {[dict size $roles] >= 4} {
    foreach {group index orient edge} $plan {
        if {![dict exists $roles $group $index]} {
            continue
        }
        set inst [role $group $index]
        lassign [box_of $inst] x0 y0 x1 y1
        if {[$inst getOrient] ne $orient} {
            lappend problems "$group bank $index ([$inst getName]) is [$inst getOrient], the plan has $orient"
        }
        if {![$inst isFixed]} {
            lappend problems "$group bank $index is not fixed"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend problems "$group bank $index is off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend problems "$group bank $index lies outside the core"
        }
        set flush [dict create south [expr {$y0 == [$core yMin]}] north [expr {$y1 == [$core yMax]}] \
            east [expr {$x1 == [$core xMax]}] west [expr {$x0 == [$core xMin]}]]
        if {![dict get $flush $edge]} {
            lappend problems "$group bank $index is not flush with the $edge core edge"
        }
    }
    foreach row {{0 1} {2 3}} {
        lassign $row first second
        if {[lindex [box_of [role receive $second]] 2] > [lindex [box_of [role residual $first]] 0]} {
            lappend problems "receive banks $first and $second are not west of residual banks $first and $second"
        }
        if {[lindex [box_of [role receive $first]] 0] > [lindex [box_of [role receive $second]] 0]} {
            lappend problems "receive bank $first is east of bank $second"
        }
    }
    for {set index 0} {$index < 3} {incr index} {
        if {[lindex [box_of [role symbol $index]] 3] > [lindex [box_of [role symbol [expr {$index + 1}]]] 1]} {
            lappend problems "symbol bank $index is not south of bank [expr {$index + 1}]"
        }
    }
}
result "macro orientation and position per the floorplan" $problems

# Pin channels
# Nothing but free space lies within the channel in front of each macro's pin edge.
set problems {}
set channel [expr {round([dict get $settings MACRO_CHANNEL] * $dbu)}]
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$inst isPlaced]} {
        lappend others $inst
    }
}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { set keep [list $x0 [expr {$y0 - $channel}] $x1 $y0] }
        MX { set keep [list $x0 $y1 $x1 [expr {$y1 + $channel}]] }
        R90 { set keep [list $x1 $y0 [expr {$x1 + $channel}] $y1] }
        R270 { set keep [list [expr {$x0 - $channel}] $y0 $x0 $y1] }
        default { lappend problems "[$inst getName] has orientation [$inst getOrient]"; continue }
    }
    lassign $keep kx0 ky0 kx1 ky1
    if {$kx0 < [$core xMin] || $ky0 < [$core yMin] || $kx1 > [$core xMax] || $ky1 > [$core yMax]} {
        lappend problems "pin channel of [$inst getName] leaves the core"
    }
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other ne $inst && $ox0 < $kx1 && $ox1 > $kx0 && $oy0 < $ky1 && $oy1 > $ky0} {
            lappend problems "[$other getName] lies in the pin channel of [$inst getName]"
        }
    }
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other ne $inst && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            lappend problems "[$other getName] overlaps [$inst getName]"
        }
    }
    set crowded 0
    foreach cell $others {
        lassign [box_of $cell] ox0 oy0 ox1 oy1
        if {$ox0 < $kx1 && $ox1 > $kx0 && $oy0 < $ky1 && $oy1 > $ky0} {
            incr crowded
        }
    }
    if {$crowded} {
        lappend problems "$crowded cells in the pin channel of [$inst getName]"
    }
}
result "[dict get $settings MACRO_CHANNEL] um pin channel at every macro" $problems

# Corner keep-outs
# A cell must stand 2.265 um clear of the pin-edge line where a row passes either end of it (NW.b1 of 1.8 um, the
# SRAM's n-well 0.225 um past its pin edge, a cell's 0.24 um past the cell). A hard blockage must cover that
# quadrant at both ends of every pin edge, and no cell may stand in it.
set problems {}
set clearance [expr {round(2.265 * $dbu)}]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set corners 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 { set ends [list [list $x0 $y0 -1 -1] [list $x1 $y0 1 -1]] }
        MX { set ends [list [list $x0 $y1 -1 1] [list $x1 $y1 1 1]] }
        R90 { set ends [list [list $x1 $y0 1 -1] [list $x1 $y1 1 1]] }
        R270 { set ends [list [list $x0 $y0 -1 -1] [list $x0 $y1 -1 1]] }
        default { continue }
    }
    foreach end $ends {
        lassign $end x y sx sy
        set qx0 [expr {min($x, $x + $sx * $clearance)}]
        set qx1 [expr {max($x, $x + $sx * $clearance)}]
        set qy0 [expr {min($y, $y + $sy * $clearance)}]
        set qy1 [expr {max($y, $y + $sy * $clearance)}]
        set covered 0
        foreach box $hard_blockages {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $qx0 && $by0 <= $qy0 && $bx1 >= $qx1 && $by1 >= $qy1} {
                set covered 1
                break
            }
        }
        set corner "[$inst getName] corner at [um $x] [um $y]"
        if {!$covered} {
            lappend problems "$corner has no hard blockage over its [um $clearance] um quadrant"
        }
        foreach cell $others {
            lassign [box_of $cell] ox0 oy0 ox1 oy1
            if {$ox0 < $qx1 && $ox1 > $qx0 && $oy0 < $qy1 && $oy1 > $qy0} {
                lappend problems "[$cell getName] stands in the quadrant of the $corner"
            }
        }
        incr corners
    }
}
result "$corners pin-edge corners kept clear of cells by hard blockages" $problems

# Pin sides
set problems {}
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        s_axis_* - clk - rst_n { set want west }
        m_axis_soft_* { set want east }
        pclk - presetn - paddr* - psel - penable - pwrite - pwdata* - prdata* - pready - pslverr { set want north }
        scan_* - test_mode { set want south }
        default { set want none }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        incr unplaced
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne $want} {
        lappend problems "$name is on the $side edge, the plan has $want"
    }
}
if {$unplaced} {
    lappend problems "$unplaced ports are not placed"
}
if {[dict size $roles] >= 4} {
    lassign [box_of [role symbol 1]] - - - soft_y0
    lassign [box_of [role symbol 2]] - soft_y1
    lassign [box_of [role receive 3]] - - apb_x0
    lassign [box_of [role residual 2]] apb_x1
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            continue
        }
        set box [[lindex $bpins 0] getBBox]
        if {[string match m_axis_soft_* $name] && ([$box yMin] < $soft_y0 || [$box yMax] > $soft_y1)} {
            lappend problems "$name is not between symbol banks 1 and 2"
        }
        if {[string match p* $name] && ([$box xMin] < $apb_x0 || [$box xMax] > $apb_x1)} {
            lappend problems "$name is not in the APB channel between the receive and residual banks"
        }
    }
}
result "port sides per group" $problems

# Scan chains
# Follow each chain from scan_in through the flip-flops' SCD pins to scan_out.
set problems {}
set scan_flops [dict create]
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
if {$plain} {
    lappend problems "$plain flip-flops are not scan flip-flops"
}
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}
set chains [dict get $settings SCAN_CHAINS]
set seen [dict create]
set lengths {}
set enable [$block findBTerm scan_en]
for {set index 0} {$index < $chains} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend problems "no port scan_in\[$index\]"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set next ""
        foreach found [loads_through_buffers $net] {
            lassign $found kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                if {$next ne ""} {
                    lappend problems "chain $index forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
                }
                set next [$load getInst]
            }
        }
        if {$ended} {
            break
        }
        if {$next eq ""} {
            lappend problems "chain $index stops after $length flip-flops, [expr {$last eq {} ? {at scan_in} : [$last getName]}]"
            break
        }
        if {[dict exists $seen [$next getName]]} {
            lappend problems "chain $index loops at [$next getName]"
            break
        }
        dict set seen [$next getName] $index
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $index: [$next getName] has no Q net"
            break
        }
    }
    lappend lengths $length
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
}
set orphans [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$orphans} {
    lappend problems "$orphans scan flip-flops are in no chain"
}
set enabled [dict create]
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    foreach found [loads_through_buffers [$enable getNet]] {
        lassign $found kind load
        if {$kind eq "pin"} {
            dict set enabled "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
        }
    }
}
set unenabled 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]] && ![dict exists $enabled "[$inst getName]/SCE"]} {
        incr unenabled
    }
}
if {$unenabled} {
    lappend problems "$unenabled scan flip-flops or clock gates have SCE off the scan_en tree"
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                foreach input [[$other getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next $input
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}
set apb_chain [expr {$chains - 1}]
set mixed 0
dict for {name index} $seen {
    set port [clock_port [[dict get $scan_flops $name] findITerm CLK]]
    if {($index == $apb_chain) != ($port eq "pclk")} {
        incr mixed
        if {$mixed <= 5} {
            lappend problems "$name on $port sits in chain $index"
        }
    }
}
if {$mixed} {
    lappend problems "$mixed flip-flops break the rule that chain $apb_chain holds exactly the pclk domain"
}
puts "    chain lengths: $lengths"
result "$chains scan chains through every flip-flop, pclk domain on chain $apb_chain" $problems

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
