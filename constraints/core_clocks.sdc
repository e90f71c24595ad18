# core clock
create_clock -name clk -period 7.14 -waveform {0 3.57} [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register clock, divided from clk outside the block and rising with every other clk edge
create_clock -name reg_clk -period 14.28 -waveform {0 7.14} [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# The SoC divides clk by two for reg_clk, and the two may reach the pins up
# to reg_clk_offset apart in either direction. The crossings take the offset
# on top of the larger of the two uncertainties, since no synchronizer
# stands between them.
set reg_clk_offset 0.25
foreach {from to} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.4 + $reg_clk_offset}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $reg_clk_offset}]
}
