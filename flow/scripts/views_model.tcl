# Timing model of one corner

set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)

# Read the routed database with this corner's views alone
# With several corners loaded, write_timing_model gives the fast model the slow clock-to-output delays.
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

# Read the constraints before the parasitics
# The constraints set no driving cell, because the model would count its delay into every arc.
puts "views-model: $corner corner, $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Write the model
puts "views-model: writing $::env(VIEWS_LIBERTY)"
set raw $::env(VIEWS_LIBERTY).raw
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name iapetus_dfe $raw
set file [open $raw]
set model [read $file]
close $file
file delete $raw

# Declare the supplies as pg pins
# write_timing_model gives VDD and VSS as plain inputs without arcs, which a chip's netlist would then have to
# drive as signals.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }\n"
    if {[string first $pin $model] < 0} {
        error "views-model: no plain pin $name in the written model"
    }
    set model [string map [list $pin $pg_pin] $model]
    set voltage [expr {$type eq "POWER" ? $::env(VIEWS_VOLTAGE) : 0.0}]
    lappend supplies "  voltage_map ($name, $voltage);"
}
set anchor "  voltage_unit                   : \"1v\";\n"
if {[string first $anchor $model] < 0} {
    error "views-model: no voltage_unit line in the written model"
}
set model [string map [list $anchor "$anchor[join $supplies "\n"]\n"] $model]
set file [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $file $model
close $file
puts "views-model: [llength $supplies] supplies as pg pins"
