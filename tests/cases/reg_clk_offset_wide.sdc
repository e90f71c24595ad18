# Failing case for check-clock-offset: read after constraints/func.sdc, it
# asks the crossings between clk and reg_clk for a 3.0 ns pin offset.
set reg_clk_offset 3.0
foreach {from to} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.4 + $reg_clk_offset}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $reg_clk_offset}]
}
