source [file join [file dirname [info script]] core_clocks.sdc]
source [file join [file dirname [info script]] test_clock.sdc]

# The clock muxes pass either the functional clocks or test_clk, never both, so
# paths between the two are false. test_mode and scan_en stay free here so that
# repair sees the paths of every mode.
set_clock_groups -logically_exclusive -group {clk reg_clk} -group {test_clk}

# Shift is timed on test_clk here, at a quarter of its real period. OpenSTA lets
# no other clock through a pin that carries a generated clock, so the shift
# clocks would take clk and test_clk off every flop behind the group gates.

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] core_ports.sdc]
source [file join [file dirname [info script]] test_ports.sdc]

# scan_en is held by case analysis in every sign-off mode, and the tester
# changes it only between shift and capture, with the clocks stopped. Free
# here, its input delay, counted from the registers' mean clock arrival, would
# reach the group clock gates at the root of the tree.
set_false_path -from [get_ports scan_en] -to [get_pins clock_control.*gate.latch_gate/GATE]

# reset synchronizers
# The functional bound on the reset ports would also cover the tester's launch
# and count its 4.0 ns input delay, a path that no mode times. It is taken off
# the ports and set again on a zero-delay launch from each reset's own clock,
# as func times it, while the tester's launch keeps its recovery and removal
# checks on test_clk. Through the test-mode bypass the functional launch also
# reaches every flop of its domain, with at least 1.24 ns more slack there
# than the tester's launch (run sdc-17), so it never leads repair.
unset_path_exceptions -from [get_ports rst_n] -to $core_synchronizer
unset_path_exceptions -from [get_ports reg_rst_n] -to $register_synchronizer
set_input_delay 0 -max -clock clk -add_delay [get_ports rst_n]
set_input_delay 0 -max -clock reg_clk -add_delay [get_ports reg_rst_n]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -through [get_ports rst_n] -to $core_synchronizer
set_max_delay 14.28 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports reg_rst_n] -to $register_synchronizer

# reset trees
# Repair does not time the clear arcs, which carry a reset's assertion
# through the boundary registers to the ports and the other domain within a
# cycle (check-reset-clear times them on the final layout). The tree from
# each synchronizer output to its clear pins is bounded here in their place.
set clear_pins [get_pins -quiet {*/RESET_B */SET_B}]
foreach {flop bound} {core_reset.boundary_held 2.0 core_reset.internal_held 2.4
                      register_reset.boundary_held 2.0 register_reset.internal_held 2.4} {
    set_max_delay $bound -ignore_clock_latency -from [get_cells $flop*] -to $clear_pins
}
