source [file join [file dirname [info script]] test_clock.sdc]
source [file join [file dirname [info script]] shift_clocks.sdc]

# shift holds both test pins high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] test_ports.sdc]
