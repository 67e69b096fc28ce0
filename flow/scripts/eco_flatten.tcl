# Flatten a revision's synthesized netlist
# The revision's RTL marks the modules that hold an ECO's logic with keep_hierarchy (dfe_change_half,
# dfe_change_read and dfe_midpoint in ECO 1), so that synthesis maps them apart from the logic around them and the nets at their
# ports stay single nets that the patch can start from. Each such module named in ECO_FLATTEN_REMAP is mapped
# again here from its own RTL for the fewest cells, since every cell of it is added on the routed database
# and the ECO's count of added cells is bounded: the mapper then works on a copy of the slow-corner Liberty
# with every cell's area set to 1, which gives ripple logic. It is used where the path has time for that
# (ECO 1's select at the read of the change buffer); ECO 1's halving and midpoint, which stand behind the
# read multiplexer's and the slicer's late outputs, keep the synthesis mapping.
# The netlist is then flattened without further optimization.
#
# Environment: ECO_FLATTEN_LIBS (Liberty files of every cell, the standard cells' slow corner first),
# ECO_FLATTEN_IN, ECO_FLATTEN_OUT, ECO_FLATTEN_RTL (the revision's RTL folder), ECO_FLATTEN_WORK,
# ECO_FLATTEN_DONT_USE, ECO_FLATTEN_REMAP (module names), DESIGN_NAME.
yosys -import
set work $::env(ECO_FLATTEN_WORK)
file mkdir $work

# The kept modules, named by synthesis after their instance (dfe_midpoint$iapetus_dfe...u_midpoint_i)
set handle [open $::env(ECO_FLATTEN_IN)]
set text [read $handle]
close $handle
set kept {}
foreach {match name} [regexp -all -inline {\(\* keep_hierarchy = +1 +\*\)\s*(?:\(\*[^\n]*\*\)\s*)*module \\?(\S+)} $text] {
    lappend kept $name
}
if {[llength $kept] == 0} {
    error "eco_flatten: no module of $::env(ECO_FLATTEN_IN) is marked keep_hierarchy"
}

# A Liberty copy with unit cell areas
set standard [lindex $::env(ECO_FLATTEN_LIBS) 0]
set handle [open $standard]
set liberty [read $handle]
close $handle
set count [regsub -all {(\n\s*area\s*:\s*)[0-9.eE+-]+\s*;} $liberty {\11;} liberty]
if {$count < 50} {
    error "eco_flatten: only $count cell areas found in $standard"
}
set unit_liberty $work/unit_area.lib
set handle [open $unit_liberty w]
puts -nonewline $handle $liberty
close $handle

# Map each kept module's RTL again, once for each module name
set dont_use {}
foreach cell $::env(ECO_FLATTEN_DONT_USE) {
    lappend dont_use -dont_use $cell
}
set remapped {}
foreach name $kept {
    set base [lindex [split $name "\$"] 0]
    if {[lsearch -exact $::env(ECO_FLATTEN_REMAP) $base] < 0} {
        continue
    }
    set source $::env(ECO_FLATTEN_RTL)/$base.sv
    if {![file exists $source]} {
        error "eco_flatten: no RTL file $source for the kept module $name"
    }
    set mapped $work/$base.v
    if {![file exists $mapped]} {
        exec yosys -q -l $work/$base.log -p "read_liberty -lib $standard; read_slang $source --top $base; synth -top $base -flatten; \
            abc -liberty $unit_liberty $dont_use; hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; \
            opt_clean -purge; check -assert; write_verilog -noattr -nohex -nodec $mapped"
    }
    set handle [open $mapped]
    set module [read $handle]
    close $handle
    if {[regsub "module $base\\(" $module "module \\\\$name (" module] != 1} {
        error "eco_flatten: the mapped $base has no module header"
    }
    set renamed $work/[string map {$ _ [ _ ] _ . _} $name].v
    set handle [open $renamed w]
    puts $handle $module
    close $handle
    lappend remapped $name $renamed
}

# Read the netlist with the kept modules mapped again, and flatten it
foreach lib $::env(ECO_FLATTEN_LIBS) {
    read_liberty -lib $lib
}
read_verilog -defer $::env(ECO_FLATTEN_IN)
foreach {name renamed} $remapped {
    delete "\$abstract\\$name"
    read_verilog -defer $renamed
}
hierarchy -check -top $::env(DESIGN_NAME)
attrmap -modattr -remove keep_hierarchy
attrmap -remove keep_hierarchy
flatten -noscopeinfo
splitnets
opt_clean
check -assert -mapped
hierarchy -check -top $::env(DESIGN_NAME)
write_verilog -nohex -nodec $::env(ECO_FLATTEN_OUT)
puts "eco_flatten: kept modules: [join $kept {, }]"
puts "eco_flatten: mapped again for the fewest cells: [join [dict keys $remapped] {, }]"
puts "eco_flatten: wrote $::env(ECO_FLATTEN_OUT)"
