# core clock
create_clock -name clk -period 7.14 -waveform {0 3.57} [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock, divided from clk outside the block and rising with every other clk edge
create_clock -name reg_clk -period 14.28 -waveform {0 7.14} [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
