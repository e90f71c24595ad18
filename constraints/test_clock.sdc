create_clock -name test_clk -period 10 -waveform {0 5} [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
