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

# The tester's input delay on the resets would also count into the one-period
# functional bound at the synchronizers, which holds in func only and is timed
# there at sign-off. The removal check stays, so that repair meets it for the
# test modes.
set_false_path -setup -from [get_ports {rst_n reg_rst_n}] -to [concat $core_synchronizer $register_synchronizer]
