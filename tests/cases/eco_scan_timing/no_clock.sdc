# Scan constraints without the tester clock, so that no hold path is timed,
# which flow/eco_scan_timing.tcl must reject

# scan shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
