source /opt/signoff/sdc.tcl
set tester [at_mean_arrival test_clk]

# Every port but the clocks and test_mode is a tester channel. The delays are
# added to the functional ones where both are read.
set channel_inputs [get_ports -filter "direction == input" {axi0_* axi1_* axi2_* axi3_* dfi_* axil_* rst_n reg_rst_n scan_en scan_in*}]
set channel_outputs [all_outputs]
set_input_delay {*}$tester -max 4.0 -add_delay $channel_inputs
set_input_delay {*}$tester -min 0 -add_delay $channel_inputs
set_output_delay {*}$tester -max 4.0 -add_delay $channel_outputs
set_output_delay {*}$tester -min 0 -add_delay $channel_outputs
