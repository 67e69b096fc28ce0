#!/usr/bin/env tclsh
# Resolved constraints for the hand-off views

proc usage {} {
    puts stderr "usage: tclsh views_sdc.tcl -source SDC -clocks CLOCKS -variant NAME -output SDC ?-test_inputs_free? ?-drop COMMAND?"
    exit 2
}

set options [dict create -test_inputs_free 0 -drop {}]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set option [lindex $argv $index]
    switch -- $option {
        -test_inputs_free {
            dict set options $option 1
        }
        -source - -clocks - -variant - -output {
            dict set options $option [lindex $argv [incr index]]
        }
        -drop {
            dict lappend options -drop [lindex $argv [incr index]]
        }
        default {
            usage
        }
    }
}
foreach option {-source -clocks -variant -output} {
    if {![dict exists $options $option] || [dict get $options $option] eq ""} {
        usage
    }
}
set source_path [dict get $options -source]
puts "views-sdc: $source_path to [dict get $options -output]"

# Read the clock arrivals measured on the routed database
set file [open [dict get $options -clocks]]
set arrivals [read $file]
close $file

# Evaluate the constraints in a safe interpreter
# Every SDC command only records its resolved words there, and an object query returns tagged names, so that
# variables, expressions and the sign-off helper's procedures leave nothing behind but plain values.
set output {}
set sandbox [interp create -safe]
$sandbox eval {set ::clock_tree_built 1}
if {[dict get $options -test_inputs_free]} {
    $sandbox eval {set ::env(FLOW_TEST_INPUTS_FREE) 1}
}

set object_commands {
    get_ports ports get_pins pins get_cells cells get_nets nets get_clocks clocks
    all_clocks all all_inputs all all_outputs all all_registers all
}
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_load
    set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_clock_gating_check
}

proc query {command args} {
    set kind [dict get $::object_commands $command]
    if {$kind eq "all"} {
        if {[llength $args]} {
            error "$command with arguments is not supported"
        }
        return [list [list ::all $command]]
    }
    set objects {}
    foreach arg $args {
        if {[string match -* $arg]} {
            error "$command $arg is not supported"
        }
        foreach pattern $arg {
            lappend objects [list ::$kind $pattern]
        }
    }
    return $objects
}

proc is_objects {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return 0
    }
    foreach element $word {
        if {[catch {llength $element} size] || $size != 2 || ![string match ::* [lindex $element 0]]} {
            return 0
        }
    }
    return 1
}

# Write a list of objects as one query, wrapping long lists inside the braces
proc objects_text {word indent} {
    set kinds [lsort -unique [lmap element $word {lindex $element 0}]]
    if {[llength $kinds] != 1} {
        error "a list mixes [join $kinds {, }]"
    }
    set kind [string range [lindex $kinds 0] 2 end]
    if {$kind eq "all"} {
        if {[llength $word] != 1} {
            error "[lindex $word 0 1] is repeated in one list"
        }
        return "\[[lindex $word 0 1]\]"
    }
    set lines {}
    set line ""
    foreach element $word {
        set name [lindex $element 1]
        if {[string length $line] + [string length $name] > 72} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[get_$kind \{[join $lines "\n$indent    "]\}\]"
}

proc emit {command args} {
    if {$command in [dict get $::options -drop]} {
        lappend ::output "$::indent# $command left out of this view"
        return
    }
    set words [list $command]
    foreach arg $args {
        if {[is_objects $arg]} {
            lappend words [objects_text $arg $::indent]
        } elseif {[string is double -strict $arg] || [regexp {^[-\w.]+$} $arg]} {
            lappend words $arg
        } else {
            lappend words [list $arg]
        }
    }
    lappend ::output "$::indent[join $words { }]"
}

# Give at_mean_arrival the reference pin that the helper chose on this database
proc mean_arrival {clock} {
    if {![dict exists $::arrivals $clock]} {
        error "no measured arrival for clock $clock in [dict get $::options -clocks]"
    }
    set arrival [dict get $::arrivals $clock]
    set pin [dict get $arrival pin]
    if {$pin eq ""} {
        lappend ::output "$::indent# $clock has no built tree on this database, so its port delays count from the ideal edge"
        return [list -clock $clock]
    }
    set corners {}
    dict for {corner mean} [dict get $arrival mean] {
        lappend corners [format "%s %.3f ns (pin %.3f)" $corner $mean [dict get $arrival at_pin $corner]]
    }
    lappend ::output "$::indent# $clock counts from $pin, the register clock pin nearest the mean arrival:"
    lappend ::output "$::indent# [join $corners {, }]"
    return [list -clock $clock -reference_pin [list [list ::pins $pin]]]
}

foreach {command kind} $object_commands {
    interp alias $sandbox $command {} query $command
}
foreach command $sdc_commands {
    interp alias $sandbox $command {} emit $command
}
interp alias $sandbox at_mean_arrival {} mean_arrival

# Walk a script command by command, keeping its comments and taking the branch of each if that applies
proc walk {script indent} {
    set ::indent $indent
    set pending ""
    foreach line [split $script "\n"] {
        if {$pending eq ""} {
            set text [string trim $line]
            if {$text eq ""} {
                if {[llength $::output] && [lindex $::output end] ne ""} {
                    lappend ::output ""
                }
                continue
            }
            if {[string index $text 0] eq "#"} {
                lappend ::output "$indent$text"
                continue
            }
        }
        append pending $line "\n"
        if {![info complete $pending]} {
            continue
        }
        run [string trim $pending] $indent
        set pending ""
    }
    if {$pending ne ""} {
        error "incomplete command at the end: $pending"
    }
}

proc run {command indent} {
    set name [lindex [split $command] 0]
    switch -- $name {
        source {
            if {![string match */signoff/sdc.tcl [lindex $command 1]]} {
                error "cannot resolve: $command"
            }
        }
        if {
            set words [lrange $command 1 end]
            while {[llength $words]} {
                set words [lassign $words condition]
                if {[lindex $words 0] eq "then"} {
                    set words [lrange $words 1 end]
                }
                set words [lassign $words body]
                if {[$::sandbox eval [list expr $condition]]} {
                    walk [dedent $body] $indent
                    break
                }
                set keyword [lindex $words 0]
                if {$keyword eq "else"} {
                    walk [dedent [lindex $words 1]] $indent
                    break
                } elseif {$keyword eq "elseif"} {
                    set words [lrange $words 1 end]
                } elseif {[llength $words]} {
                    error "cannot read: $command"
                }
            }
            set ::indent $indent
        }
        default {
            $::sandbox eval $command
        }
    }
}

proc dedent {body} {
    set lines [split [string trim $body "\n"] "\n"]
    set margin 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line spaces
            set margin [expr {min($margin, [string length $spaces])}]
        }
    }
    return [join [lmap line $lines {string range $line $margin end}] "\n"]
}

# Resolve the source
set file [open $source_path]
set script [read $file]
close $file
set lines [split $script "\n"]
set title [string trim [lindex $lines 0]]
if {![string match "# *" $title]} {
    error "$source_path does not begin with a title line"
}
if {[catch {walk [join [lrange $lines 1 end] "\n"] ""} message]} {
    puts stderr "views-sdc: $source_path: $message"
    exit 1
}

# Write the view with its header
set variant [dict get $options -variant]
set header [list "$title, hand-off view of $variant" \
    "# Written by scripts/views_sdc.tcl from $source_path and the routed database of $variant. Do not edit."]
if {[dict get $options -test_inputs_free]} {
    lappend header "# scan_en and test_mode are left free, as in the implementation flow, so that the timing model keeps the shift paths."
}
while {[lindex $output end] eq ""} {
    set output [lrange $output 0 end-1]
}
set file [open [dict get $options -output] w]
puts $file [join [concat $header [list ""] $output] "\n"]
close $file
puts "views-sdc: [llength [lsearch -all -regexp $output {^\s*[a-z]}]] commands written"
