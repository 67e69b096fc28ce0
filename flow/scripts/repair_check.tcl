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
# A capacitance or slew miss calls for a second pass, whose edits size the driver up or move an SRAM output's
# buffer in front of its pin.
set counts {}
foreach check {max_slew max_capacitance} {
    set report_file $::env(REPAIR_CHECK_REPORT).$check
    report_check_types -$check -violators > $report_file
    set report [open $report_file]
    dict set counts $check [regexp -all -line {\(VIOLATED\)} [read $report]]
    close $report
    puts "repair-check: [dict get $counts $check] pins over their [string map {max_ {}} $check] limit"
}

# Count the SRAM outputs near their limit, which the reports above can leave out (sram_pin_limits.tcl)
source $::env(FLOW_DIR)/scripts/sram_pin_limits.tcl
dict set counts sram_output [llength [sram_output_misses]]
puts "repair-check: [dict get $counts sram_output] SRAM outputs over $::env(REPAIR_SRAM_CAP_RATIO) of their capacitance limit"

# Measure setup in the functional mode and hold with the test inputs free
# The repairs judge a buffer that they add with no wire, so a setup or hold miss on the stage's own extraction
# also calls for a second pass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max
set setup [worst_slack -max]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_worst_slack -min
set hold [worst_slack -min]
set timing_misses [expr {($setup < 0) + ($hold < 0)}]
puts "repair-check: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $timing_misses timing misses"

# Leave the count of misses for the flow, which runs a second pass on any
set status [open $::env(REPAIR_CHECK_STATUS) w]
puts $status [expr {[dict get $counts max_capacitance] + [dict get $counts max_slew] + [dict get $counts sram_output]
    + $timing_misses}]
close $status
