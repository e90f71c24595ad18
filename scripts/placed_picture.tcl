read_db $::env(PICTURE_DB)
save_image -width 560 $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    error "placed_picture: $::env(PICTURE_PNG) was not written"
}
