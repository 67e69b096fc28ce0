# Timing and electrical figures of an ECO's result

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the result with its own extraction, scaled to each corner
set corners [concat $::env(CORNERS) typ]
define_corners {*}$corners
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner typ [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_db $::env(ECO_CHECK_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
foreach corner $corners {
    read_spef -corner $corner [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
}

# Report the slack after the change
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set setup [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set hold [sta::worst_slack -min -corner fast]
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
puts "eco-figure $::env(ECO_NAME) setup_slack_after_ns [format %.3f $setup]"
puts "eco-figure $::env(ECO_NAME) setup_tns_after_ns [format %.3f $tns]"
puts "eco-figure $::env(ECO_NAME) hold_slack_after_ns [format %.3f $hold]"

# Count the pins over their limits
# A fanout is counted without antenna diodes, as sign-off counts it.
set block [ord::get_db_block]
foreach check {max_slew max_capacitance max_fanout} {
    set report_file $::env(REPORTS_DIR)/6_$::env(ECO_NAME)_check.$check
    report_check_types -$check -violators > $report_file
    set report [open $report_file]
    set count 0
    foreach line [split [read $report] "\n"] {
        if {![regexp {^(\S+)\s+(\d+)\s+\d+\s+.*\(VIOLATED\)} $line -> pin limit]} {
            if {[regexp {\(VIOLATED\)} $line]} {
                incr count
            }
            continue
        }
        if {$check ne "max_fanout"} {
            incr count
            continue
        }
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$loads > $limit} {
            incr count
        } else {
            puts "$pin: $loads loads without antenna diodes, within $limit"
        }
    }
    close $report
    puts "eco-figure $::env(ECO_NAME) [string map {max_ {}} $check]_violations $count"
}
