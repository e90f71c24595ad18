# tree cells
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}

# leaf clusters and spacing
# The kit's fanout limit of 8 holds on clock nets too, so no cluster may be larger.
set clock_cluster_size 8
set clock_fanout_limit 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
# A clock pin farther than this from its tree buffer gets a buffer halfway.
set clock_pin_reach 350

# a tree for each group and strip between macros, joined by a spine of taps
# beside the columns
set clock_strip_buffer sg13g2_buf_8
set clock_spine_buffer sg13g2_buf_16
set clock_spine_fanout 4
set clock_spine_spacing 400
set clock_strip_inset 15
set clock_root_rounds 3

# clock wire on placement estimates after the tree builder
# The kit's clock wire (2.49 ohm/um) makes long clock nets slower than they
# route, so groups balanced on it part once routed (signoff-15: 0.509 ns over
# clk). This resistance with the kit's capacitance, scaled per corner as
# sign-off scales it, put every group's mean latency of the cts-17 trial
# within 0.012 ns of its value on the extracted route-17 trial.
set clock_wire_resistance 0.5e-3
set clock_wire_capacitance 1.45e-4

# balancing within groups, at the leaf nets
set clock_skew_buffer sg13g2_buf_2
set clock_leaf_buffer sg13g2_buf_8
set clock_skew_stage 0.13
set clock_skew_tolerance 0.06
set clock_skew_rounds 3

# balancing between groups and domains
set clock_balance_buffer sg13g2_buf_4
set clock_balance_tolerance 0.04
set clock_balance_rounds 4

# group gates, one per scan group and domain, whose outputs root the trees
set group_gate_patterns {*scan_group*.core_gate.latch_gate *.register_gate.latch_gate}
set group_gate_output GCLK
set group_clocks {*core_gate* clk *register_gate* reg_clk}

# sram clock branch
# The macros' clock pins are driven about 0.82 ns ahead of their neighbouring
# registers at the slow corner, because DIN, BM and ADDR hold (0.8 to 1.05 ns)
# would otherwise need a delay cell on every macro input.
set sram_clock_pin A_CLK
# Routing moved the offsets by -0.03 to +0.09 ns from the tree stage (cts-16
# and cts-16b trials to their routes), so the aim is 0.82 ns and a macro is
# trimmed above 0.87 ns, against the 0.70 to 1.00 ns window. The group
# balance keeps every offset above the floor.
set sram_offset 0.82
set sram_offset_tolerance 0.05
set sram_offset_floor 0.75
set sram_neighbours 32
# Stages of buf_16 far apart keep the longest trunk, to the core 2 queue
# macro, from setting the balance target through the offset.
set sram_trunk_buffer sg13g2_buf_16
set sram_trunk_spacing 400
set sram_leaf_buffer sg13g2_buf_4
set sram_leaf_clearance 6
set sram_trim_buffer sg13g2_buf_2
set sram_trim_rounds 8

# test_clk balance between the domains' clock muxes
set core_mux clock_control.core_select.select_mux
set register_mux clock_control.register_select.select_mux
set test_clock_tolerance 0.06
set test_clock_rounds 4

# repair after the tree
set hold_margin 0.03

# balancing again on the global routes
set route_clock_rounds 2
set route_balance_rounds 3
set route_trim_rounds 4

# the shift phase registers' delay chain, up to the core groups' mean latency
set phase_tolerance 0.06
set phase_rounds 4
