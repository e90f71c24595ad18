# Repair on the extracted database, each corner's wire capacitance scaled as
# sign-off scales it. The round then routes every net again from scratch, so
# a net's new route can be longer than the one that repair saw: the worst net
# of signoff-11 had 0.12 pF on the route stage's extraction and 0.18 pF after
# the round's own route. The slew, capacitance and setup margins leave room
# for that. Buffering is allowed again: it had stopped an earlier round in
# the incremental global router (GRT-0703, run eco-9b), and the round now
# removes every wire and guide and routes globally from scratch.
set eco_edit 1
set eco_setup_margin 0.15
set eco_hold_margin 0.08
set eco_slew_margin 15
set eco_cap_margin 15

proc eco_edits {} {
    global eco_setup_margin eco_hold_margin eco_slew_margin eco_cap_margin
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $eco_setup_margin
}
