source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set register_reference [at_mean_arrival reg_clk]

# axi4 ports of the four cores
set axi_inputs [get_ports -filter "direction == input" {axi0_* axi1_* axi2_* axi3_*}]
set axi_outputs [get_ports -filter "direction == output" {axi0_* axi1_* axi2_* axi3_*}]
set_input_delay {*}$core_reference -max 2.9 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 2.9 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# dfi
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$core_reference -max 2.5 $dfi_inputs
set_input_delay {*}$core_reference -min 0 $dfi_inputs
set_output_delay {*}$core_reference -max 2.5 $dfi_outputs
set_output_delay {*}$core_reference -min 0 $dfi_outputs

# axi4-lite and irq
set register_inputs [get_ports -filter "direction == input" axil_*]
set register_outputs [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay {*}$register_reference -max 7.1 $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs
set_output_delay {*}$register_reference -max 7.1 $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# The resets are asynchronous and in functional mode reach only the first
# stage of their synchronizers, which pass assertion and release on later
# edges. Each is bounded there to one period of its own clock. The test-mode
# bypass behind the synchronizers is a tester channel, timed in the test modes
# against test_clk.
set core_synchronizer [get_pins core_reset.sync_first*/D]
set register_synchronizer [get_pins register_reset.sync_first*/D]
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n] -to $core_synchronizer
set_max_delay 14.28 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_synchronizer
