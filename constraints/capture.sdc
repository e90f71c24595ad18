source [file join [file dirname [info script]] test_clock.sdc]

# capture runs with test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
