# LEF abstract of the routed block

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]

# Write the tool's abstract
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set lef [read $file]
close $file
file delete $raw

# Read the antenna areas of the cells' pins
set areas [dict create]
set file [open $::env(VIEWS_CELL_LEF)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
        dict set areas $master/$pin $kind $area
    }
}
close $file

# Sum the gate and diffusion areas that each signal pin reaches inside the block
# write_abstract_lef gives the pins no antenna data, so the chip's antenna check would see the wires into the
# block as floating. Only the cells on the port's own net count, which are the port buffers and diodes.
proc pin_antenna {bterm} {
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list $gate $diff]
    }
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $::areas $key]} {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                error "views-abstract: port [$bterm getName] reaches macro pin $key directly"
            }
            continue
        }
        set area [dict get $::areas $key]
        if {[$iterm getIoType] eq "INPUT" && [dict exists $area GATE]} {
            set gate [expr {$gate + [dict get $area GATE]}]
        }
        if {[dict exists $area DIFF]} {
            set diff [expr {$diff + [dict get $area DIFF]}]
        }
    }
    return [list $gate $diff]
}

set additions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [pin_antenna $bterm] gate diff
    set lines {}
    if {$diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {[llength $lines]} {
        dict set additions [$bterm getName] $lines
    }
}

# Obstruct every routing and cut layer up to the block's top supply layer
# The tool obstructs only the metal layers it finds shapes on, which leaves the via layers open to the chip's
# router. TopVia2 stays open, so that the chip can drop its grid onto the TopMetal1 supply pins.
set die [$block getDieArea]
set outline [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {double($value) / $microns}}]]
set obstruction "  OBS\n"
set started 0
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        set started 1
    }
    if {!$started || $type ni {ROUTING CUT}} {
        continue
    }
    append obstruction "    LAYER [$layer getName] ;\n     RECT  $outline ;\n"
    if {[$layer getName] eq $::env(VIEWS_TOP_LAYER)} {
        break
    }
}
append obstruction "  END"

# Insert the antenna areas after each pin's USE line and replace the obstructions
set pin ""
set written {}
set inserted 0
set replaced 0
set skipping 0
foreach line [split [string trimright $lef "\n"] "\n"] {
    if {$skipping} {
        set skipping [expr {$line ne "  END"}]
        continue
    }
    if {$line eq "  OBS"} {
        lappend written $obstruction
        set skipping 1
        incr replaced
        continue
    }
    lappend written $line
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "    USE SIGNAL ;" && [dict exists $additions $pin]} {
        lappend written {*}[dict get $additions $pin]
        incr inserted
    }
}
if {$inserted != [dict size $additions] || $replaced != 1} {
    error "views-abstract: placed antenna areas on $inserted of [dict size $additions] pins and found $replaced OBS sections"
}
puts "views-abstract: antenna areas on $inserted signal pins"
puts "views-abstract: obstructions on [regexp -all {LAYER} $obstruction] layers up to $::env(VIEWS_TOP_LAYER)"

set file [open $::env(VIEWS_LEF) w]
puts $file [join $written "\n"]
close $file
