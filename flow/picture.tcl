# Layout picture of a stage database, for the run records
# The image is drawn by the GUI's renderer, which must be shown once even offscreen.

# IMAGE_LAYERS=1 draws the routing layers too, at a coarser resolution to keep the file small.
read_db $::env(IMAGE_DB)
gui::show "" false
if {[info exists ::env(IMAGE_LAYERS)] && $::env(IMAGE_LAYERS)} {
    save_image -resolution 0.4 -display_option {Tracks/* false} $::env(IMAGE_OUT)
} else {
    save_image -resolution 0.2 -display_option {Layers/* false} -display_option {Tracks/* false} $::env(IMAGE_OUT)
}
exit
