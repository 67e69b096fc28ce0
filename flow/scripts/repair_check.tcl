# Capacitance and slew after a repair pass

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the reported database with the scaled extraction of each corner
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
read_db $::env(REPAIR_CHECK_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $corners {
    read_spef -corner $corner [glob $::env(REPAIR_PARASITICS)/${corner}_*.spef]
}

# Count the pins over their limits
# Only a capacitance miss calls for a second pass, whose edits size the driver up.
set counts {}
foreach check {max_slew max_capacitance} {
    set report_file $::env(REPAIR_CHECK_REPORT).$check
    report_check_types -$check -violators > $report_file
    set report [open $report_file]
    dict set counts $check [regexp -all -line {\(VIOLATED\)} [read $report]]
    close $report
    puts "repair-check: [dict get $counts $check] pins over their [string map {max_ {}} $check] limit"
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_worst_slack -min

# Leave the count for the flow, which runs a second pass on a capacitance miss
set status [open $::env(REPAIR_CHECK_STATUS) w]
puts $status [dict get $counts max_capacitance]
close $status
