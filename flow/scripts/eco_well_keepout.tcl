# Well spacing at the SRAM corners
#
# The SRAMs' column control, along the pin edge, sits in an n-well that reaches
# 0.225 um past that edge of the macro's outline over its whole length; on the
# other edges the wells end at the outline. The floorplan keeps cells out of
# the channel in front of the pin edge, but not out of the rows that pass the
# ends of that edge. A cell in the last site of such a row stands 2.1 um from
# the outline (the rows' halo), and a cell's n-well reaches 0.24 um past the
# cell, so its well stood 1.635 um from the SRAM's, against the 1.8 um that
# the kit's NW.b1 asks between wells of different nets. The first routed GDS
# had two such markers, at the west corners of the turned symbol banks.
#
# Sourced by eco_repair.tcl with the unchanged cells locked: a hard placement
# blockage goes into the quadrant diagonally outside each end of every SRAM's
# pin edge, 2.4 um (five sites) across the rows and 3.0 um (the row next to
# the corner) along them, and every cell that it overlaps is freed, so that the
# legalization that follows moves it out. Fillers keep out too, since they are
# placed after the blockages.

set keepout_dx 2.4
set keepout_dy 3.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_boxes {}

proc eco_keepout_box {block boxes x0 y0 x1 y1} {
    upvar $boxes list
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}]]
    odb::dbBlockage_create $block {*}$box
    lappend list $box
}

# The pin edge follows the orientation, as in the floorplan: R0 south, MX north, R90 east, R270 west
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
        continue
    }
    set outline [$inst getBBox]
    set x0 [expr {[$outline xMin] / double($dbu)}]
    set y0 [expr {[$outline yMin] / double($dbu)}]
    set x1 [expr {[$outline xMax] / double($dbu)}]
    set y1 [expr {[$outline yMax] / double($dbu)}]
    switch [$inst getOrient] {
        R0 { set corners [list [list $x0 $y0 -1 -1] [list $x1 $y0 1 -1]] }
        MX { set corners [list [list $x0 $y1 -1 1] [list $x1 $y1 1 1]] }
        R90 { set corners [list [list $x1 $y0 1 -1] [list $x1 $y1 1 1]] }
        R270 { set corners [list [list $x0 $y0 -1 -1] [list $x0 $y1 -1 1]] }
        default { utl::error FLW 962 "[$inst getName] has orientation [$inst getOrient], whose pin edge is not known." }
    }
    foreach corner $corners {
        lassign $corner x y sx sy
        set xa [expr {$x + $sx * $keepout_dx}]
        set ya [expr {$y + $sy * $keepout_dy}]
        eco_keepout_box $block keepout_boxes [expr {min($x, $xa)}] [expr {min($y, $ya)}] \
            [expr {max($x, $xa)}] [expr {max($y, $ya)}]
    }
}

# Free the cells inside a blockage
set freed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    set cell [$inst getBBox]
    foreach box $keepout_boxes {
        lassign $box bx0 by0 bx1 by1
        if {[$cell xMin] < $bx1 && [$cell xMax] > $bx0 && [$cell yMin] < $by1 && [$cell yMax] > $by0} {
            $inst setPlacementStatus PLACED
            incr freed
            utl::info FLW 960 "[$inst getName] ([[$inst getMaster] getName]) stands in a corner keep-out"
            break
        }
    }
}
utl::info FLW 961 "[llength $keepout_boxes] corner keep-outs, $freed cells to move out of them"
