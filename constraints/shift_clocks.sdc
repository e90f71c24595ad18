source [file join [file dirname [info script]] scan_groups.sdc]

# Group g's gates pass the test_clk rising edges 4k+g+1 counted from the first
# edge with scan_en high, since the phase counter starts at zero. The register
# domain's only gate shifts with group 3.
foreach {group pins} $group_gates {
    set first [expr {2 * $group + 1}]
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] -master_clock test_clk \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins $pins]
    set_clock_uncertainty -setup 0.3 [get_clocks shift_clk$group]
    set_clock_uncertainty -hold 0.05 [get_clocks shift_clk$group]
}
