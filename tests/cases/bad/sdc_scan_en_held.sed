#------------------------------------------------------------------------------
# sdc_scan_en_held.sed
# Holds scan_en at 0 in the capture constraints
#------------------------------------------------------------------------------
/^set_case_analysis 1 \[get_ports {test_mode}\]$/a set_case_analysis 0 [get_ports {scan_en}]
