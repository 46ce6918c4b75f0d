# Bank sign-off, scan shift at 100 MHz

set core_period 10000

# Chains shift with every clock gate held open, and memory BIST off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] flow.sdc]
