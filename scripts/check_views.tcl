# Hand-off view check

set part $::env(CHECK_VIEWS_PART)
set views $::env(CHECK_VIEWS_DIR)
set passed 0
set failed 0

proc result {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [expr {[llength $problems] - 20}] more"
        }
    } else {
        incr ::passed
        puts "pass $name"
    }
}

proc finish {} {
    puts "check-views: $::part, $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

proc need {path} {
    if {![file exists $path]} {
        result "view $path exists" [list "missing $path"]
        finish
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Clocks that the views' constraints create on ports
proc clock_ports {sdc} {
    set ports {}
    foreach {match names} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]*)\}\]} [read_text $sdc]] {
        lappend ports {*}$names
    }
    return [lsort -unique $ports]
}

# First value of each output's clock-to-output table in a Liberty file
proc output_delays {path} {
    set delays [dict create]
    set pin ""
    set type ""
    set table 0
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
            set table 0
        } elseif {$type eq "rising_edge" && [regexp {^\s*cell_rise\(} $line]} {
            set table 1
        } elseif {$table && [regexp {values\("\s*([-0-9.eE]+)} $line -> value]} {
            if {![dict exists $delays $pin]} {
                dict set delays $pin $value
            }
            set table 0
        }
    }
    return $delays
}

if {$part eq "layout"} {
    set corners [dict keys $::env(CHECK_VIEWS_MODELS)]
    need $::env(CHECK_VIEWS_DB)
    need $views/iapetus_dfe.lef
    need $views/iapetus_dfe.func.sdc
    dict for {corner path} $::env(CHECK_VIEWS_MODELS) {
        need $views/$path
    }

    # Read the database, then the abstract and the timing models with their messages caught
    puts "check-views: reading $::env(CHECK_VIEWS_DB)"
    define_corners {*}$corners
    read_db $::env(CHECK_VIEWS_DB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    puts "check-views: reading the abstract and [llength $corners] timing models"
    utl::redirectStringBegin
    set status [catch {
        read_lef -library $views/iapetus_dfe.lef
        dict for {corner path} $::env(CHECK_VIEWS_MODELS) {
            read_liberty -corner $corner $views/$path
        }
    } message]
    set messages [split [utl::redirectStringEnd] "\n"]
    if {$status} {
        lappend messages $message
    }
    result "abstract and timing models load without warnings" \
        [lsearch -all -inline -regexp $messages {^\[(WARNING|ERROR)|rror}]
    if {$status} {
        finish
    }

    # Collect the database's ports and shapes, relative to the die's origin
    set die [$block getDieArea]
    set origin_x [$die xMin]
    set origin_y [$die yMin]
    set width [expr {[$die xMax] - $origin_x}]
    set height [expr {[$die yMax] - $origin_y}]
    proc edges {layer x0 y0 x1 y1} {
        set found {}
        if {$x0 == 0} { lappend found west }
        if {$x1 == $::width} { lappend found east }
        if {$y0 == 0} { lappend found south }
        if {$y1 == $::height} { lappend found north }
        return $found
    }
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
                    [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
            }
        }
        set sinks 0
        if {[$bterm getNet] ne "NULL"} {
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    incr sinks
                }
            }
        }
        dict set ports [$bterm getName] [dict create direction [$bterm getIoType] use [$bterm getSigType] \
            shapes [lsort $shapes] sinks $sinks]
    }

    # Collect the abstract's pins
    set master [[ord::get_db] findMaster iapetus_dfe]
    if {$master eq "NULL"} {
        result "abstract holds macro iapetus_dfe" [list "no macro iapetus_dfe in $views/iapetus_dfe.lef"]
        finish
    }
    set pins [dict create]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$mterm getName] [dict create direction [$mterm getIoType] use [$mterm getSigType] \
            shapes [lsort $shapes] antenna [$mterm hasDefaultAntennaModel]]
    }
    puts "check-views: database has [dict size $ports] ports, abstract [dict size $pins] pins"

    # Compare the abstract with the database
    result "abstract outline equals the die ([expr {$width / 1000.0}] x [expr {$height / 1000.0}] um)" \
        [expr {[$master getWidth] == $width && [$master getHeight] == $height ? {} :
            [list "abstract [$master getWidth] x [$master getHeight], die $width x $height (database units)"]}]

    set problems {}
    foreach name [dict keys $ports] {
        if {![dict exists $pins $name]} {
            lappend problems "$name missing from the abstract"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            lappend problems "$name is not a port of the database"
        }
    }
    result "abstract has every port of the database and no other" $problems

    set direction_problems {}
    set shape_problems {}
    set edge_problems {}
    set antenna_problems {}
    set sides [dict create west 0 east 0 south 0 north 0]
    dict for {name port} $ports {
        if {![dict exists $pins $name]} {
            continue
        }
        set pin [dict get $pins $name]
        foreach key {direction use} {
            if {[dict get $pin $key] ne [dict get $port $key]} {
                lappend direction_problems "$name: $key [dict get $pin $key] in the abstract, [dict get $port $key] in the database"
            }
        }
        if {[dict get $pin shapes] ne [dict get $port shapes]} {
            lappend shape_problems "$name: abstract [dict get $pin shapes], database [dict get $port shapes]"
        }
        if {[dict get $pin use] eq "SIGNAL"} {
            set pin_sides {}
            foreach shape [dict get $pin shapes] {
                lappend pin_sides {*}[edges {*}$shape]
            }
            set pin_sides [lsort -unique $pin_sides]
            if {[llength $pin_sides] != 1} {
                lappend edge_problems "$name touches [expr {[llength $pin_sides] ? [join $pin_sides { and }] : {no edge}}]"
            } else {
                dict incr sides $pin_sides
            }
            if {[dict get $port direction] eq "INPUT" && [dict get $port sinks] && ![dict get $pin antenna]} {
                lappend antenna_problems "$name drives [dict get $port sinks] cell inputs but has no gate area"
            }
        }
    }
    result "pin directions and uses match" $direction_problems
    result "pin layers and positions match" $shape_problems
    result "every signal pin lies on one edge ([join [lmap {side count} $sides {string cat $side { } $count}] {, }])" \
        $edge_problems
    result "input pins carry their gate area" $antenna_problems

    set problems {}
    foreach name [dict keys $pins] {
        set pin [dict get $pins $name]
        if {[dict get $pin use] in {POWER GROUND}} {
            set layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
            if {$layers ne $::env(CHECK_VIEWS_SUPPLY_LAYER)} {
                lappend problems "$name on [join $layers {, }]"
            }
        }
    }
    result "supply pins on $::env(CHECK_VIEWS_SUPPLY_LAYER) alone" $problems

    # Require obstructions over the whole outline on every layer up to the top supply layer, and none above
    set wanted {}
    set started 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set started 1
        }
        if {$started && [$layer getType] in {ROUTING CUT}} {
            lappend wanted [$layer getName]
            if {[$layer getName] eq $::env(CHECK_VIEWS_SUPPLY_LAYER)} {
                break
            }
        }
    }
    set covered {}
    set problems {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $wanted} {
            lappend problems "obstruction on $layer, above $::env(CHECK_VIEWS_SUPPLY_LAYER)"
        } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered $layer
        }
    }
    foreach layer $wanted {
        if {$layer ni $covered} {
            lappend problems "$layer not obstructed over the whole outline"
        }
    }
    result "obstructions cover [lindex $wanted 0] to [lindex $wanted end] ([llength $wanted] layers)" $problems

    # Compare each timing model's ports and arcs with the database
    set clocks [clock_ports $views/iapetus_dfe.func.sdc]
    set delays [dict create]
    dict for {corner path} $::env(CHECK_VIEWS_MODELS) {
        set library [sta::find_liberty [file rootname [file tail $path]]]
        set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell iapetus_dfe]}]
        if {$cell eq "NULL"} {
            result "$corner model holds cell iapetus_dfe" [list "no library [file rootname [file tail $path]] with cell iapetus_dfe"]
            continue
        }
        set model_ports [dict create]
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    dict set model_ports [$member name] [list [sta::liberty_port_direction $member] [$member is_pwr_gnd]]
                }
                $members finish
            } else {
                dict set model_ports [$port name] [list [sta::liberty_port_direction $port] [$port is_pwr_gnd]]
            }
        }
        $iterator finish

        set problems {}
        dict for {name port} $ports {
            set use [dict get $port use]
            set want [expr {$use eq "SIGNAL" ? [list [string tolower [dict get $port direction]] 0] : [list [string tolower $use] 1]}]
            if {![dict exists $model_ports $name]} {
                lappend problems "$name missing"
            } elseif {[dict get $model_ports $name] ne $want} {
                lappend problems "$name: direction and supply flag [dict get $model_ports $name], database $want"
            }
        }
        foreach name [dict keys $model_ports] {
            if {![dict exists $ports $name]} {
                lappend problems "$name is not a port of the database"
            }
        }
        result "$corner model has every port with its direction, supplies as pg pins" $problems

        set arcs [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            set to [[$arc_set to] name]
            set from [expr {[$arc_set from] eq "NULL" ? $to : [[$arc_set from] name]}]
            dict lappend arcs $to [list $from [$arc_set role]]
        }
        set problems {}
        set unread {}
        dict for {name port} $ports {
            if {[dict get $port use] ne "SIGNAL"} {
                continue
            }
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            set roles {}
            foreach arc $found {
                lassign $arc from role
                if {$from in $clocks || $from eq $name} {
                    lappend roles $role
                }
            }
            if {$name in $clocks} {
                set need {{min clock tree path} {max clock tree path}}
            } elseif {[dict get $port direction] eq "OUTPUT"} {
                set need {{Reg Clk to Q}}
            } elseif {[dict get $port sinks]} {
                set need {setup hold}
            } else {
                lappend unread $name
                continue
            }
            foreach role $need {
                if {$role ni $roles} {
                    lappend problems "$name has no $role arc from [join $clocks { or }]"
                }
            }
        }
        result "$corner model times every port against [join $clocks { and }]" $problems
        if {[llength $unread]} {
            puts "check-views: note, inputs that reach no cell carry no arc: [join $unread {, }]"
        }
        dict set delays $corner [output_delays $views/$path]
    }

    # Require each output's clock-to-output delay to fall from slow to typical to fast
    set problems {}
    set order [dict keys $delays]
    if {[llength $order] < 2} {
        lappend problems "only [llength $order] models read"
    }
    foreach slower [lrange $order 0 end-1] faster [lrange $order 1 end] {
        set compared 0
        dict for {name delay} [dict get $delays $slower] {
            if {![dict exists $delays $faster $name]} {
                lappend problems "$name has no clock-to-output table at $faster"
            } elseif {[dict get $delays $faster $name] >= $delay} {
                lappend problems "$name: $faster [dict get $delays $faster $name] ns, not below $slower $delay ns"
            }
            incr compared
        }
        if {!$compared} {
            lappend problems "no clock-to-output table found at $slower"
        }
    }
    result "clock-to-output delays fall from [join $order { to }] on every output" $problems
    finish
}

# Netlist part: the netlist with one mode's constraints and one corner's parasitics in OpenSTA
set mode $::env(CHECK_VIEWS_MODE)
set corner $::env(CHECK_VIEWS_CORNER)
set netlist $views/iapetus_dfe.v
set sdc $views/iapetus_dfe.$mode.sdc
set spef $views/iapetus_dfe_$corner.spef
foreach path [list $netlist $sdc $spef] {
    need $path
}
set log $::env(CHECK_VIEWS_LOG)
log_begin $log

# Read the kit's and the SRAMs' Liberty, then the netlist
puts "check-views: reading the netlist with the $corner Liberty of the kit and the SRAMs"
foreach library $::env(CHECK_VIEWS_LIBS) {
    read_liberty $library
}
read_verilog $netlist
link_design iapetus_dfe

# Record every object pattern in the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::check_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        foreach arg $args {
            if {[string match -* $arg]} {
                lappend flags $arg
            } else {
                lappend patterns {*}$arg
            }
        }
        foreach pattern $patterns {
            if {![llength [::check_COMMAND -quiet {*}$flags $pattern]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return [::check_COMMAND {*}$args]
    }]
}
puts "check-views: reading $sdc"
read_sdc $sdc
result "$mode constraints match the netlist" $unmatched
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::check_$command ::$command
}

set report [file rootname $log]_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
result "$mode: no unconstrained endpoint, unclocked register or loop" \
    [lsearch -all -inline -not [split [string trim [read_text $report]] "\n"] {}]

# Read the corner's parasitics and require every net annotated
set file [open $spef]
set unit [lindex [regexp -inline -line {^\*C_UNIT .*$} [read $file 2000]] 0]
close $file
result "$corner parasitics in units of $::env(CHECK_VIEWS_C_UNIT) pF" \
    [expr {$unit eq "*C_UNIT $::env(CHECK_VIEWS_C_UNIT) PF" ? {} : [list "$spef has '$unit'"]}]
puts "check-views: reading $spef"
read_spef $spef

# Require parasitics on every driver that has a load
# Outputs left open (spare cells, the tree's dummy loads, ties) and inputs that reach no cell have no wire to extract.
set report [file rootname $log]_annotation.txt
report_parasitic_annotation -report_unannotated > $report
log_end
set sections [dict create]
set section ""
foreach line [split [string trim [read_text $report]] "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set sections $section [dict create count $count names {}]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict with sections $section {
            lappend names $name
        }
    } else {
        set section unread
    }
}
set problems {}
set open 0
if {[lsort [dict keys $sections]] ne {{partially unannotated} unannotated}} {
    lappend problems "cannot read $report"
} else {
    dict for {section content} $sections {
        if {[llength [dict get $content names]] != [dict get $content count]} {
            lappend problems "cannot read $report"
        }
    }
    foreach name [dict get $sections {partially unannotated} names] {
        lappend problems "$name is partly without parasitics"
    }
    foreach name [dict get $sections unannotated names] {
        if {[string first / $name] < 0} {
            set driver [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        } else {
            set driver [get_pins -quiet $name]
            set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : {}}]
        }
        if {$net eq "NULL"} {
            set net {}
        }
        set loads 0
        if {[llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {![llength $driver] || $loads} {
            lappend problems "$name drives $loads loads without parasitics"
        } else {
            incr open
        }
    }
}
result "$corner parasitics on every driver with a load ($open open drivers without)" $problems

# Fail on any warning while the views were read
result "$mode netlist, constraints and parasitics load without warnings" \
    [lsearch -all -inline -regexp [split [read_text $log] "\n"] {^(Warning|Error)}]
finish
