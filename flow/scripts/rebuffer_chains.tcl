# Remove the chains of rebuffer cells that setup repair strings on a path
#
# repair_timing's rebuffering can string dozens of sg13g2_buf_1 rebuffer cells in a row and then fail on that
# path: on this block's tree stage one chain of 36 (3.9 ns at the slow corner) stood on a multiplier path that
# missed by 0.52 ns. Each group of three or more rebuffer cells that drive one another is taken out, and the
# setup repair that follows runs without rebuffering.

proc ::rebuffer_chain_cells {min_length} {
    set block [ord::get_db_block]
    set rebuffers [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            dict set rebuffers [$inst getName] $inst
        }
    }
    # The rebuffer cells that each one drives, and those driven by another
    set next [dict create]
    set driven [dict create]
    dict for {name inst} $rebuffers {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [dict exists $rebuffers [[$other getInst] getName]]} {
                    dict lappend next [[$other getInst] getName] $name
                    dict set driven $name 1
                }
            }
        }
    }
    # Each group from its head
    set cells {}
    set groups 0
    dict for {name inst} $rebuffers {
        if {[dict exists $driven $name]} {
            continue
        }
        set members {}
        set stack [list $name]
        while {[llength $stack]} {
            set member [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            lappend members $member
            if {[dict exists $next $member]} {
                lappend stack {*}[dict get $next $member]
            }
        }
        if {[llength $members] >= $min_length} {
            incr groups
            lappend cells {*}$members
        }
    }
    utl::info FLW 932 "Rebuffer chains of $min_length or more: $groups, [llength $cells] of [dict size $rebuffers]\
        rebuffer cells."
    return $cells
}

set rebuffer_chain_cells [::rebuffer_chain_cells 3]
# remove_buffers with no argument would strip every buffer, the clock tree's too
if {[llength $rebuffer_chain_cells] > 0} {
    remove_buffers {*}$rebuffer_chain_cells
}
estimate_parasitics -placement
