# Top-level sign-off, functional mode

set core_period 1000

# Scan, clock-gate test and memory BIST are all off in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] flow.sdc]
