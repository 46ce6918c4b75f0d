# Bank sign-off, memory BIST at the core period

set core_period 1000

# The collars own the SRAMs while mbist_mode is high, and scan stays off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] flow.sdc]
