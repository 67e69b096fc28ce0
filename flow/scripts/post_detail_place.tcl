# After detailed placement

# Repair setup in the functional mode before the clock tree. The flow leaves
# scan_en and test_mode free, and their fan-out is not worth repairing at the
# core period, so they are held at 0 while the repair runs. Rebuffering is left out, because it strung chains
# of up to 33 sg13g2_buf_1 on a multiplier path that then missed by 0.5 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffering
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Legalize the resized and added cells
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
