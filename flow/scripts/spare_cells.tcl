# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the cells the spares are a share of
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}

# One group is a NAND, a NOR, an inverter and a mux, whose eight inputs share one tie cell (fanout limit 8)
set group_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1}
set group_size [expr {[llength $group_masters] + 1}]
set groups [expr {max(1, int(ceil($cells * $::env(SPARE_CELL_PERCENT) / 100.0 / $group_size)))}]

# Find the areas of the lanes and the registers
# Each area is the middle half of its cells' spread, so stray cells far from the unit do not stretch it.
set areas {}
foreach pattern $::env(SPARE_AREAS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] < 8} {
        puts "Spare cells: no area for $pattern ([llength $xs] cells)"
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set quarter [expr {[llength $xs] / 4}]
    lappend areas [list [lindex $xs $quarter] [lindex $ys $quarter] [lindex $xs end-$quarter] [lindex $ys end-$quarter]]
}
if {![llength $areas]} {
    set core [$block getCoreArea]
    lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Spread the groups over the areas on a square grid each
# Supplies are joined here, because global_connect skips cells marked do-not-touch.
set power [$block findNet VDD]
set ground [$block findNet VSS]
set tie [[ord::get_db] findMaster sg13g2_tielo]
set per_area [expr {int(ceil(double($groups) / [llength $areas]))}]
set made 0
foreach area $areas {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(sqrt($per_area * double($x1 - $x0) / max(1, $y1 - $y0)))))}]
    set rows [expr {int(ceil(double($per_area) / $columns))}]
    for {set n 0} {$n < $per_area && $made < $groups} {incr n} {
        set x [expr {$x0 + ($n % $columns + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($n / $columns + 0.5) * ($y1 - $y0) / $rows}]
        set name "spare_$made"
        set tie_inst [odb::dbInst_create $block $tie "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_low"]
        [$tie_inst findITerm L_LO] connect $tie_net
        set cells_in_group [list $tie_inst]
        set step 0
        foreach master_name $group_masters {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_[regsub {^sg13g2_} $master_name {}]"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells_in_group $inst
        }
        foreach inst $cells_in_group {
            foreach iterm [$inst getITerms] {
                switch [$iterm getSigType] {
                    POWER { $iterm connect $power }
                    GROUND { $iterm connect $ground }
                }
            }
            $inst setLocation [expr {round($x + $step)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr step [[$inst getMaster] getWidth]
        }
        incr made
    }
}
puts "Spare cells: $made groups of $group_size cells for $cells cells, in [llength $areas] areas"
