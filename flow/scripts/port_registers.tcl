# Registers on port paths, for the tree stage's useful skew (post_cts.tcl)
#
# The registers that a timed path joins to a port: the first after each input and the last before each output,
# the clock inputs aside. Sign-off holds them within 0.5 ns of the registers' mean clock arrival, and the port
# budgets count from that mean, so the delay cells of gate_skew.tcl and useful_skew.tcl move none of them: a run
# at fd1520e, whose gate skew did not know them, put 4 of 175 such registers (accumulator bits) 0.63 ns after the
# mean. Called with the functional mode's case analysis (scan_en and test_mode at 0).
proc ::port_registers {} {
    set found [dict create]
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set found [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    if {[dict size $found] == 0} {
        error "port-registers: no register on a port path"
    }
    return $found
}
