# SRAM input registers

set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) :
    "$project/build/flow/results/ihp-sg13g2/iapetus_dfe/base/3_place.odb"}]
if {![file exists $database]} {
    puts "macro-inputs: FAIL, no database $database"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# Read the views of both corners and the placed database
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_dir/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/${macro}_fast_1p32V_m55C.lib
}
read_db $database
puts "macro-inputs: reading $database"

# Time the functional mode, with the built tree on a routed database
if {[info exists ::env(CHECK_SPEF)]} {
    set ::clock_tree_built 1
}
source $project/constraints/iapetus_dfe.func.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Measure each macro's input pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set users [dict create]
set total_registers 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers [dict create]
    set distances {}
    set setup 1e9
    set hold 1e9
    set pins 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [$mterm getName]
        if {[string match *CLK $name]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq ""} {
            continue
        }
        set starts [get_fanin -to $pin -startpoints_only -flat]
        set sources {}
        foreach start $starts {
            if {[get_property $start is_port]} {
                continue
            }
            set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
            set source [$register getName]
            if {[[$register getMaster] isBlock]} {
                continue
            }
            lappend sources $source
        }
        if {[llength $sources] == 0} {
            continue
        }
        incr pins
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach source $sources {
            dict set registers $source 1
            dict set users $source [$inst getName] 1
            set register [$block findInst $source]
            set register_box [$register getBBox]
            set x [expr {([$register_box xMin] + [$register_box xMax]) / 2}]
            set y [expr {([$register_box yMin] + [$register_box yMax]) / 2}]
            lappend distances [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        }
        set pin_setup [get_property $pin slack_max]
        set pin_hold [get_property $pin slack_min]
        set setup [expr {min($setup, $pin_setup)}]
        set hold [expr {min($hold, $pin_hold)}]
    }
    set count [dict size $registers]
    incr total_registers $count
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
    set longest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    lappend rows [list [$inst getName] $pins [dict keys $registers] $mean $longest $setup $hold]
}

# Report each macro, with the registers that it shares with other macros
puts [format "%-48s %5s %5s %6s %9s %9s %9s %9s" macro pins regs shared "mean um" "max um" "setup ns" "hold ns"]
set shared_total 0
foreach row $rows {
    lassign $row name pins registers mean longest setup hold
    set shared 0
    foreach register $registers {
        if {[dict size [dict get $users $register]] > 1} {
            incr shared
        }
    }
    incr shared_total $shared
    puts [format "%-48s %5d %5d %6d %9.1f %9.1f %9.3f %9.3f" $name $pins [llength $registers] $shared $mean $longest $setup $hold]
}
puts "macro-inputs: [dict size $users] registers drive the inputs of [llength $rows] macros, $shared_total of the macros' registers are shared"
