# SRAM pins near their capacitance and slew limits
#
# report_check_types -max_capacitance -violators lists no pin whose miss is below the report's rounding: the
# repair check of a48a36a read no pin over its limit, while the same database and parasitics give 64.51 fF
# against 64 fF on u_frame_loader.g_bank[1].u_bank.u_macro/A_DOUT[18] in the same tool's per-pin report, and
# sign-off read 64.51 fF too. Each SRAM output's net is therefore measured here with five digits, and an output
# above REPAIR_SRAM_CAP_RATIO of the SRAMs' 64 fF output limit counts as a miss, so that its buffer is moved
# in front of the pin (repair_capacitance.tcl) and the check after a pass sees it (repair_check.tcl).
# Sourced with the design, its constraints and the parasitics loaded.

set ::sram_output_limit_pf 0.064

# Each SRAM output pin over the ratio, with its net's capacitance in pF at the corner that reads the most (slow)
proc sram_output_misses {} {
    if {![info exists ::env(REPAIR_SRAM_CAP_RATIO)] || ![string is double -strict $::env(REPAIR_SRAM_CAP_RATIO)]} {
        utl::error FLW 940 "REPAIR_SRAM_CAP_RATIO is not set to a number."
    }
    set threshold [expr {$::env(REPAIR_SRAM_CAP_RATIO) * $::sram_output_limit_pf}]
    set misses {}
    set measured 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
            if {$pin eq ""} {
                utl::error FLW 941 "No timing pin for $pin_name."
            }
            sta::redirect_string_begin
            report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
                utl::error FLW 942 "No total capacitance in the net report of $pin_name."
            }
            incr measured
            if {$high > $threshold} {
                lappend misses [list [get_full_name $pin] $high]
            }
        }
    }
    if {$measured == 0} {
        utl::error FLW 943 "No SRAM output was measured."
    }
    utl::info FLW 944 "$measured SRAM outputs measured, [llength $misses] above [format %.1f [expr {$threshold * 1000}]] fF"
    foreach miss $misses {
        utl::info FLW 945 "[lindex $miss 0]: [format %.2f [expr {[lindex $miss 1] * 1000}]] fF"
    }
    return $misses
}

# Each SRAM input pin whose slew is over REPAIR_SRAM_SLEW_RATIO of the slow view's 0.5952 ns limit, with its
# slew in ns (the worst over the loaded corners, which is the slow one's). report_check_types -max_slew
# -violators left out an SRAM input 8 ps over that limit in the eco1 round of a48a36a, which sign-off read.
set ::sram_input_slew_limit_ns 0.5952
proc sram_input_slew_misses {} {
    if {![info exists ::env(REPAIR_SRAM_SLEW_RATIO)] || ![string is double -strict $::env(REPAIR_SRAM_SLEW_RATIO)]} {
        utl::error FLW 946 "REPAIR_SRAM_SLEW_RATIO is not set to a number."
    }
    set threshold [expr {$::env(REPAIR_SRAM_SLEW_RATIO) * $::sram_input_slew_limit_ns}]
    set misses {}
    set measured 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
            if {$pin eq ""} {
                utl::error FLW 947 "No timing pin for $pin_name."
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                utl::error FLW 948 "No slew on $pin_name."
            }
            incr measured
            if {$slew > $threshold} {
                lappend misses [list [get_full_name $pin] $slew]
            }
        }
    }
    if {$measured == 0} {
        utl::error FLW 949 "No SRAM input was measured."
    }
    utl::info FLW 938 "$measured SRAM inputs measured, [llength $misses] above [format %.3f $threshold] ns"
    foreach miss $misses {
        utl::info FLW 939 "[lindex $miss 0]: [format %.3f [lindex $miss 1]] ns"
    }
    return $misses
}
