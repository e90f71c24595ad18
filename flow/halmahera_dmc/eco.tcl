# This round makes no edit. An incremental detailed route of the routed
# database in a new session reads some of the router's own wires back as
# non-orthogonal (DRT-1010), and with those nets cleared it started from
# 602,063 violations, so the repair below waits for a round that routes in
# the route stage's own session.
set eco_edit 0

# Repair on the extracted database. The margins cover the gap between the
# flow's nominal extraction and sign-off's corner extraction. Setup repair
# sizes and swaps cells but adds no buffers, since rebuffering builds its
# trees from global routes, which miss the antenna diodes of the detailed
# routes.
set eco_setup_margin 0.05
set eco_hold_margin 0.08

proc eco_edits {} {
    global eco_setup_margin eco_hold_margin
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
}
