# Shared tie cells

# The floorplan gives every tied pin a tie cell of its own, 11,754 of them in a netlist of 60,000 cells. Here
# the pins of each kind are taken in tiles of 20 um, and each run of up to 8 pins (the fanout limit) in a
# tile shares the tie cell nearest their centre. Ties that drive a port stay as they are.
set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]
set tie_fanout 8
set tie_tile [expr {int(20 * $tie_dbu)}]
set tie_before 0
set tie_after 0

foreach tie_master {sg13g2_tiehi sg13g2_tielo} {

    # Collect each tie cell with its loads
    set tiles [dict create]
    foreach inst [$tie_block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} {
            continue
        }
        incr tie_before
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            incr tie_after
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            incr tie_after
            continue
        }
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        dict lappend tiles "[expr {$x / $tie_tile}] [expr {$y / $tie_tile}]" [list $x $y $inst $net [lindex $loads 0]]
    }

    # Share one tie cell among each run of pins in a tile
    dict for {tile members} $tiles {
        set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
        for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
            set run [lrange $members $first [expr {$first + $tie_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach member $run {
                incr sum_x [lindex $member 0]
                incr sum_y [lindex $member 1]
            }
            set centre_x [expr {$sum_x / [llength $run]}]
            set centre_y [expr {$sum_y / [llength $run]}]
            set keep [lindex $run 0]
            foreach member $run {
                set distance [expr {abs([lindex $member 0] - $centre_x) + abs([lindex $member 1] - $centre_y)}]
                set kept [expr {abs([lindex $keep 0] - $centre_x) + abs([lindex $keep 1] - $centre_y)}]
                if {$distance < $kept} {
                    set keep $member
                }
            }
            set shared_net [lindex $keep 3]
            foreach member $run {
                if {$member eq $keep} {
                    continue
                }
                set load [lindex $member 4]
                $load disconnect
                $load connect $shared_net
                odb::dbInst_destroy [lindex $member 2]
                odb::dbNet_destroy [lindex $member 3]
            }
            incr tie_after
        }
    }
}
utl::info FLW 930 "Tie cells: $tie_before before sharing, $tie_after after, up to $tie_fanout pins each."
