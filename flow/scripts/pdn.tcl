# Power grid

# Connect the supplies
# The macros' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps
# Up to 100 mW at 1.2 V is 83 mA, spread over about 1,000,000 um of Metal1 rail in the core's rows, so even
# where cells are dense a rail carries at most 0.4 uA per um. A rail (0.44 um, 0.31 ohm/um) fed from both ends
# at a strap pitch p drops J*R*p^2/8, which is 0.1 mV at p = 75.6 um against the 36 mV (3%) of each rail.
# The straps' pitch and width are therefore set by the via stacks each rail needs and by the macros' supply
# bars, not by the drop.
set strap_pitch 75.6
set strap_width 2.2

# Grid the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 4.0 -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Find the macro masters in use
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_cells} {
        lappend macro_cells [$master getName]
    }
}

# Grid the macros in the rows
# Their supply bars run north-south on Metal4, VDD! only in the 39 um next to the pin edge, so Metal5 stripes
# every 20 um cross each bar at least once in that stretch.
define_pdn_grid -name row_macros -voltage_domains CORE -macro -cells $macro_cells -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid row_macros -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid row_macros -layers {Metal4 Metal5}
add_pdn_connect -grid row_macros -layers {Metal5 TopMetal1}

# Hang the turned macros on the core straps
# Turned a quarter, their Metal4 bars run east-west beside the Metal5 stripes, so no via can join them. The core's
# TopMetal1 straps run on over them and stacked vias drop to the bars. Straps of their own would form islands that
# no core strap reaches, and check_power_grid then fails the whole net.
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -cells $macro_cells -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid turned_macros -layers {Metal4 TopMetal1}
