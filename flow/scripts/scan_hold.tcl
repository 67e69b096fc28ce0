# Hold on the scan paths

# repair_timing puts its delay cells on the driver's output, where a scan flip-flop's Q also feeds the
# functional logic, so a shift-mode hold fix lengthens a functional setup path. Here each scan input that
# misses hold in the shift state gets a delay cell of its own instead, beside the flip-flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement

set scan_block [ord::get_db_block]
set scan_delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set scan_margin $::env(HOLD_SLACK_MARGIN)
set scan_added 0

for {set round 1} {$round <= 4} {incr round} {

    # Find the scan inputs that miss hold
    set misses {}
    foreach pin [get_pins -hierarchical */SCD] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $scan_margin} {
            lappend misses [sta::sta_to_db_pin $pin]
        }
    }
    utl::info FLW 920 "Scan hold, round $round: [llength $misses] scan inputs below $scan_margin ns."
    if {[llength $misses] == 0} {
        break
    }

    # Give each one a delay cell beside its flip-flop
    foreach iterm $misses {
        set flop [$iterm getInst]
        set name "scan_hold_$scan_added"
        set cell [odb::dbInst_create $scan_block $scan_delay $name]
        set net [odb::dbNet_create $scan_block "${name}_net"]
        lassign [$flop getLocation] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$cell findITerm X] connect $net
        incr scan_added
    }
    global_connect
    estimate_parasitics -placement
}
utl::info FLW 921 "Scan hold: $scan_added delay cells on scan inputs."

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
