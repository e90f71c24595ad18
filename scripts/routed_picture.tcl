read_db $::env(PICTURE_DB)

# Metal4 and up show the macros, the buses over them and the grid; the lower
# layers only blur at this size
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 640 $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    error "routed_picture: $::env(PICTURE_PNG) was not written"
}
