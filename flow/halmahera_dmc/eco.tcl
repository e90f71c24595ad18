# Repair on the extracted database, each corner's wire capacitance scaled as
# sign-off scales it, with every net that repair makes or changes estimated on
# its global route. Nets that repair leaves alone keep the route stage's
# guides. On route-12 the global-route estimate read -0.10 ns where the
# extraction read -0.26, and the setup margin covers that gap for the changed
# nets. The slew and capacitance margins leave room for the same gap.
set eco_edit 1
set eco_setup_margin 0.2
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
