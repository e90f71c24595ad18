# The block's supply pins are on TopMetal2 and nothing is fed on TopMetal1, so
# the IR scripts must stop on this settings file.
set supply_nets {VDD VSS}
set feed_layer TopMetal1
set taps_per_edge 3
