# Clock arrivals for the views' constraints

set_thread_count $::env(VIEWS_THREADS)
set corners {slow typ fast}

# Read the routed database at every corner
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(VIEWS_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)

# Read the mode's constraints as sign-off does, then the parasitics of each corner
unset -nocomplain ::env(FLOW_TEST_INPUTS_FREE)
set ::clock_tree_built 1
puts "views-clocks: reading $::env(VIEWS_SDC)"
source $::env(VIEWS_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_DIR)/iapetus_dfe_$corner.spef
}

# Record the reference pin that each clock's port budgets count from
set records {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    set words [at_mean_arrival $name]
    if {[llength $words] < 4} {
        lappend records $name [dict create pin {} mean {} at_pin {}]
        puts "views-clocks: $name has no built tree"
        continue
    }
    set pin [lindex $words 3]
    set mean {}
    set at_pin {}
    foreach corner $corners {
        dict set mean $corner [format %.4f [expr {[dict get $means $corner] * 1e9}]]
        dict set at_pin $corner [format %.4f [expr {[dict get $pins $pin $corner] * 1e9}]]
    }
    lappend records $name [dict create pin [get_full_name $pin] mean $mean at_pin $at_pin]
    puts "views-clocks: $name from [get_full_name $pin], mean $mean, at the pin $at_pin"
}
set file [open $::env(VIEWS_CLOCKS) w]
dict for {name record} $records {
    puts $file [list $name $record]
}
close $file
