# TEST PORTS
# In functional operation the tester holds scan_en and test_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
