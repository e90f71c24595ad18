# Repair on the extracted database. The margins cover the gap between the
# flow's nominal extraction and sign-off's corner extraction. Setup repair
# sizes and swaps cells only: buffering a net into a macro pin stopped the
# round in the global router (GRT-0703, run eco-9b).
set eco_edit 1
set eco_setup_margin 0.05
set eco_hold_margin 0.08

proc eco_edits {} {
    global eco_setup_margin eco_hold_margin
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
}
