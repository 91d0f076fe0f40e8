# Shift mode with scan_en held at its port, as the shift constraints alone hold it
set_case_analysis 1 [get_ports scan_en]
