set supply_nets {VDD VSS}
set feed_layer TopMetal2
set taps_per_edge 3
