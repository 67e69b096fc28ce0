# After global routing

# Free the test inputs again before the constraints are written
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
