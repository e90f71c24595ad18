source [file join [file dirname [info script]] core_clocks.sdc]

# the test pins are held low in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] core_ports.sdc]

# An asynchronous reset has no hold check at the synchronizer's first stage
# in operation, since the following stages pass it on a later edge. The test
# modes keep the check, where the tester drives the resets on test_clk.
set_false_path -hold -from [get_ports rst_n] -to $core_synchronizer
set_false_path -hold -from [get_ports reg_rst_n] -to $register_synchronizer

# scan ports
# The chains are idle in operation, but every port keeps a budget, so the scan
# pins keep the 4 ns scan budget of the test modes against the core clock.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max 4.0 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 4.0 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
