# Time a routed ECO round in a session of its own, on its own extraction
#
# The round's figures for each routed pass, its limit misses and its choice of the flip-flops that need useful
# skew come from this session, which reads only the routed database, the constraints and each corner's scaled
# SPEF. The round's own session once read the routed eco1 of the a48a36a base at +0.106 ns where this reading
# gave -0.139 ns, as sign-off did: that session had given the patch's new nets a set_load, which OpenSTA puts
# before their parasitics. The repairs after routing now run in a session without it (eco_routed.tcl), and
# this one stays the judge of each pass.
#
# Environment: ECO_MEASURE_DB (routed database), ECO_MEASURE_SPEFS (corner SPEF ...), ECO_MEASURE_OUT (a Tcl
# dict: setup_ns, tns_ns, hold_ns, short (flip-flops whose D or SCD misses setup in the functional mode at the
# slow corner, with their worst slack), limits (pins over a Liberty limit or the SRAM margins, with the kind)).
# A session that cannot read its inputs, or finds no timing, stops with an error and writes no file.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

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
read_db $::env(ECO_MEASURE_DB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
set spefs [dict create {*}$::env(ECO_MEASURE_SPEFS)]
foreach corner $corners {
    if {![dict exists $spefs $corner] || ![file exists [dict get $spefs $corner]]} {
        utl::error FLW 995 "No SPEF for the $corner corner in ECO_MEASURE_SPEFS."
    }
    read_spef -corner $corner [dict get $spefs $corner]
}
set result [dict create]

# Setup in the functional mode at the slow corner, and the flip-flops that miss it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set setup [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set short [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    set inst [get_cells -of_objects $pin]
    if {![string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $inst] name]]
            || [get_property $pin lib_pin_name] ni {D SCD}} {
        continue
    }
    set name [get_full_name $inst]
    set slack [get_property $path slack]
    if {![dict exists $short $name] || $slack < [dict get $short $name]} {
        dict set short $name $slack
    }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Hold at the fast corner, with the test inputs free
set hold [sta::worst_slack -min -corner fast]
foreach {label value} [list setup $setup tns $tns hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 996 "No $label slack in the measurement of $::env(ECO_MEASURE_DB)."
    }
}

# Pins over their limits: the resizer's lists of violators, and the SRAM pins against their margins
set limits {}
foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend limits [list $pin [string map {max_ {}} $check]]
        }
    }
}
source $::env(FLOW_DIR)/scripts/sram_pin_limits.tcl
foreach miss [sram_output_misses] {
    lappend limits [list [lindex $miss 0] "SRAM output capacitance"]
}
foreach miss [sram_input_slew_misses] {
    lappend limits [list [lindex $miss 0] "SRAM input slew"]
}

dict set result setup_ns $setup
dict set result tns_ns $tns
dict set result hold_ns $hold
dict set result short $short
dict set result limits [lsort -unique $limits]
set out [open $::env(ECO_MEASURE_OUT).new w]
puts $out $result
close $out
file rename -force $::env(ECO_MEASURE_OUT).new $::env(ECO_MEASURE_OUT)
puts "eco_measure: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
      [dict size $short] flip-flops short of setup, [llength [lsort -unique $limits]] pins over a limit"
