read_sdc [file join $root constraints shift.sdc]

# a generated clock has no period until the clocks are reported or timed
report_clock_properties

# Activity ignores case analysis, so the mode pins and the resets are held
# here. Densities are given per ns because -activity is divided by the
# fastest clock's period whatever -clock names.
set_power_activity -input -density 0.0 -duty 0.0
set_power_activity -input_ports [get_ports {test_mode scan_en rst_n reg_rst_n}] -density 0.0 -duty 1.0

# Each group gate passes one test_clk pulse in four, and half of the group's
# flops change at each of its shifts.
set test_period [get_property [get_clocks test_clk] period]
foreach group {0 1 2 3} {
    set clock [get_clocks shift_clk$group]
    set period [get_property $clock period]
    set_power_activity -pins [get_property $clock sources] -density [expr {2.0 / $period}] \
        -duty [expr {0.5 * $test_period / $period}]

    set density [expr {0.5 / $period}]
    set flops [all_registers -clock shift_clk$group -cells]
    set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -density $density -duty 0.5
    puts [format "ir: shift group %d, %d flops, clock %.4f and data %.4f transitions per ns" \
        $group [llength $flops] [expr {2.0 / $period}] $density]
}

# tester channels
set_power_activity -input_ports [get_ports scan_in*] -density $density -duty 0.5
