# Macro and pin placement

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set core_x0 [expr {[$core xMin] / double($::dbu)}]
set core_y0 [expr {[$core yMin] / double($::dbu)}]
set core_x1 [expr {[$core xMax] / double($::dbu)}]
set core_y1 [expr {[$core yMax] / double($::dbu)}]
set die [$::block getDieArea]
set ::die_x1 [expr {[$die xMax] / double($::dbu)}]
set ::die_y1 [expr {[$die yMax] / double($::dbu)}]
set channel $::env(MACRO_CHANNEL)
set side_gap 20.0
puts "Core ${core_x0} ${core_y0} ${core_x1} ${core_y1}, pin channel $channel um"

# Find the memories
# Banks are numbered in the order of the indices in their instance names (lane, then bank within the lane), the
# phase table is told apart by its name.
set found [dict create]
foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    switch -glob -- [$master getName] {
        RM_IHPSG13_2P_512x32* { set group residual }
        RM_IHPSG13_1P_512x16* { set group symbol }
        RM_IHPSG13_1P_512x32* { set group [expr {[string match -nocase *phase* $name] ? "phase" : "receive"}] }
        default { error "unexpected macro $name ([$master getName])" }
    }
    set key [join [lmap number [regexp -all -inline {\d+} $name] {format %04d $number}] .]
    dict lappend found $group [list $key $inst]
}
set ::banks [dict create]
set ::placed [dict create]
dict for {group members} $found {
    set index 0
    foreach member [lsort -index 0 $members] {
        dict set ::banks $group $index [lindex $member 1]
        incr index
    }
}
foreach {group count} {receive 4 residual 4 symbol 4 phase 1} {
    if {![dict exists $::banks $group] || [dict size [dict get $::banks $group]] != $count} {
        error "expected $count $group macros, found [expr {[dict exists $::banks $group] ? [dict size [dict get $::banks $group]] : 0}]"
    }
}

# Snap a coordinate to the manufacturing grid
set ::grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($::dbu)}]
proc snap {value} {
    return [expr {round($value / $::grid) * $::grid}]
}

# Place one macro with its bounding box's lower left corner at x, y
proc place {group index x y orient} {
    set inst [dict get $::banks $group $index]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round([snap $x] * $::dbu) - [$box xMin]}] [expr {round([snap $y] * $::dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict set ::placed $group $index [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    puts [format "Placed %-8s bank %d %-5s at %9.3f %9.3f  %s" $group $index $orient $x $y [$inst getName]]
}

proc width {group} {
    set master [[dict get $::banks $group [lindex [dict keys [dict get $::banks $group]] 0]] getMaster]
    return [expr {[$master getWidth] / double($::dbu)}]
}
proc height {group} {
    set master [[dict get $::banks $group [lindex [dict keys [dict get $::banks $group]] 0]] getMaster]
    return [expr {[$master getHeight] / double($::dbu)}]
}

set receive_width [width receive]
set receive_height [height receive]
set residual_width [width residual]
set residual_height [height residual]
set symbol_width [width symbol]
set symbol_height [height symbol]

# Size the middle channel of both rows
# Receive banks sit at the west end and residual banks at the east end of each row. What width is left goes to
# the channel between them, which carries the APB pins in the north row and the scan pins in the south row.
set row_width [expr {2 * $receive_width + 2 * $residual_width + 2 * $side_gap}]
set middle_gap [expr {$core_x1 - $core_x0 - $row_width}]
if {$middle_gap < 100.0} {
    error "core is [expr {$core_x1 - $core_x0}] um wide, which leaves a middle channel of $middle_gap um (100 needed)"
}
set residual_x [expr {$core_x0 + 2 * $receive_width + $side_gap + $middle_gap}]

# Place the south row, mirrored so its pins face north
place receive 0 $core_x0 $core_y0 MX
place receive 1 [expr {$core_x0 + $receive_width + $side_gap}] $core_y0 MX
place residual 0 $residual_x $core_y0 MX
place residual 1 [expr {$core_x1 - $residual_width}] $core_y0 MX

# Place the north row, pins facing south
place receive 2 $core_x0 [expr {$core_y1 - $receive_height}] R0
place receive 3 [expr {$core_x0 + $receive_width + $side_gap}] [expr {$core_y1 - $receive_height}] R0
place residual 2 $residual_x [expr {$core_y1 - $residual_height}] R0
place residual 3 [expr {$core_x1 - $residual_width}] [expr {$core_y1 - $residual_height}] R0

# Place the symbol banks as a column at the east edge, turned so their pins face west
# The column fills the band between the residual banks' pin channels. Banks 0 and 1 stand south of the
# soft-output channel, banks 2 and 3 north of it, with a short gap inside each pair.
set band_y0 [expr {$core_y0 + $residual_height + $channel + $side_gap}]
set band_y1 [expr {$core_y1 - $residual_height - $channel - $side_gap}]
set pair_gap 10.0
set soft_gap [expr {$band_y1 - $band_y0 - 4 * $symbol_width - 2 * $pair_gap}]
if {$soft_gap < 60.0} {
    error "core is too low for the symbol column: soft-output channel of $soft_gap um"
}
set column_x [expr {$core_x1 - $symbol_height}]
place symbol 0 $column_x $band_y0 R270
place symbol 1 $column_x [expr {$band_y0 + $symbol_width + $pair_gap}] R270
place symbol 2 $column_x [expr {$band_y1 - 2 * $symbol_width - $pair_gap}] R270
place symbol 3 $column_x [expr {$band_y1 - $symbol_width}] R270
set soft_y0 [lindex [dict get $::placed symbol 1] 3]
set soft_y1 [lindex [dict get $::placed symbol 2] 1]

# Place the phase table at the west edge, midway between the receive banks' pin channels, pins facing east
set west_y0 [expr {$core_y0 + $receive_height + $channel}]
set west_y1 [expr {$core_y1 - $receive_height - $channel}]
set phase_y [expr {($west_y0 + $west_y1 - $receive_width) / 2}]
place phase 0 $core_x0 $phase_y R90

# Keep cells out of the channel in front of every macro's pins
# The pin edge follows the orientation: R0 south, MX north, R90 east, R270 west.
proc keep_out {x0 y0 x1 y1 soft} {
    set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}
dict for {group members} $::placed {
    dict for {index box} $members {
        lassign $box x0 y0 x1 y1
        switch [[dict get $::banks $group $index] getOrient] {
            R0 { keep_out $x0 [expr {$y0 - $channel}] $x1 $y0 0 }
            MX { keep_out $x0 $y1 $x1 [expr {$y1 + $channel}] 0 }
            R90 { keep_out $x1 $y0 [expr {$x1 + $channel}] $y1 0 }
            R270 { keep_out [expr {$x0 - $channel}] $y0 $x0 $y1 0 }
        }
    }
}

# Keep cells away from the n-well at both ends of every pin edge
# The SRAMs' column control sits in an n-well that reaches 0.225 um past the pin edge of the outline, over its
# whole length. A cell's n-well reaches 0.24 um past the cell, and NW.b1 asks 1.8 um between wells of different
# nets, so a cell must stand 2.265 um clear of the pin-edge line where it passes the end of that edge. The rows
# beside a macro end 2.1 um from its side, which left two markers at the corners of the turned symbol banks.
# A hard blockage in the quadrant diagonally outside each end covers that distance, rounded up to five sites
# (2.4 um) across the rows and to 3.0 um along them.
set well_overhang 0.225
set cell_well_overhang 0.24
set well_spacing 1.8
set site_width [expr {[[[lindex [$::block getRows] 0] getSite] getWidth] / double($::dbu)}]
set well_clearance [expr {$well_spacing + $well_overhang + $cell_well_overhang}]
set ::corner_dx [expr {ceil($well_clearance / $site_width - 1e-6) * $site_width}]
set ::corner_dy 3.0
puts [format "Corner keep-outs: %.3f um clearance, %.2f by %.2f um" $well_clearance $::corner_dx $::corner_dy]
proc corner_keep_outs {x0 y0 x1 y1 orient} {
    switch $orient {
        R0 { set ends [list [list $x0 $y0 -1 -1] [list $x1 $y0 1 -1]] }
        MX { set ends [list [list $x0 $y1 -1 1] [list $x1 $y1 1 1]] }
        R90 { set ends [list [list $x1 $y0 1 -1] [list $x1 $y1 1 1]] }
        R270 { set ends [list [list $x0 $y0 -1 -1] [list $x0 $y1 -1 1]] }
    }
    foreach end $ends {
        lassign $end x y sx sy
        set xa [expr {$x + $sx * $::corner_dx}]
        set ya [expr {$y + $sy * $::corner_dy}]
        keep_out [expr {min($x, $xa)}] [expr {min($y, $ya)}] [expr {max($x, $xa)}] [expr {max($y, $ya)}] 0
    }
}
dict for {group members} $::placed {
    dict for {index box} $members {
        corner_keep_outs {*}$box [[dict get $::banks $group $index] getOrient]
    }
}

# Close the narrow gaps between neighbouring macros, which would only hold stranded cells
keep_out [lindex [dict get $::placed receive 0] 2] $core_y0 [lindex [dict get $::placed receive 1] 0] [expr {$core_y0 + $receive_height}] 0
keep_out [lindex [dict get $::placed residual 0] 2] $core_y0 [lindex [dict get $::placed residual 1] 0] [expr {$core_y0 + $residual_height}] 0
keep_out [lindex [dict get $::placed receive 2] 2] [expr {$core_y1 - $receive_height}] [lindex [dict get $::placed receive 3] 0] $core_y1 0
keep_out [lindex [dict get $::placed residual 2] 2] [expr {$core_y1 - $residual_height}] [lindex [dict get $::placed residual 3] 0] $core_y1 0
keep_out $column_x [lindex [dict get $::placed symbol 0] 3] $core_x1 [lindex [dict get $::placed symbol 1] 1] 0
keep_out $column_x [lindex [dict get $::placed symbol 2] 3] $core_x1 [lindex [dict get $::placed symbol 3] 1] 0

# Group the ports by edge
set edges {west {} east {} north {} south {}}
foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        s_axis_* - clk - rst_n { dict lappend edges west $name }
        m_axis_soft_* { dict lappend edges east $name }
        pclk - presetn - paddr* - psel - penable - pwrite - pwdata* - prdata* - pready - pslverr { dict lappend edges north $name }
        scan_* - test_mode { dict lappend edges south $name }
        default { error "port $name has no edge in the floorplan" }
    }
}

# Spread a list of ports along one edge, centred on a span, on every fourth track
proc place_ports {names edge from to} {
    set names [lsort -dictionary $names]
    if {$edge in {west east}} {
        set layer Metal3
        set pitch [expr {4 * 0.42}]
        set size {1.0 0.2}
    } else {
        set layer Metal2
        set pitch [expr {4 * 0.48}]
        set size {0.2 1.0}
    }
    set length [expr {([llength $names] - 1) * $pitch}]
    if {$length > $to - $from} {
        error "[llength $names] $edge ports need $length um, the span has [expr {$to - $from}]"
    }
    set start [expr {round((($from + $to - $length) / 2) / $pitch) * $pitch}]
    foreach name $names {
        switch $edge {
            west { set location [list 0.5 $start] }
            east { set location [list [expr {$::die_x1 - 0.5}] $start] }
            north { set location [list $start [expr {$::die_y1 - 0.5}]] }
            south { set location [list $start 0.5] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
    puts "Placed [llength $names] ports on the $edge edge between $from and $to"
}

# Place the ports
# Samples, clock and reset enter above the phase table, the tap list below it. APB pins use the north row's
# middle channel, scan pins the south row's, and the soft stream the channel in the symbol column.
set phase_box [dict get $::placed phase 0]
set west_pins [dict get $edges west]
set tap_pins [lsearch -all -inline $west_pins s_axis_tap_*]
set upper_pins [lsearch -all -inline -not $west_pins s_axis_tap_*]
place_ports $upper_pins west [lindex $phase_box 3] $west_y1
place_ports $tap_pins west $west_y0 [lindex $phase_box 1]
place_ports [dict get $edges east] east $soft_y0 $soft_y1
set middle_x0 [lindex [dict get $::placed receive 3] 2]
set middle_x1 [lindex [dict get $::placed residual 2] 0]
place_ports [dict get $edges north] north [expr {$middle_x0 + 10}] [expr {$middle_x1 - 10}]
place_ports [dict get $edges south] south [expr {$middle_x0 + 10}] [expr {$middle_x1 - 10}]
