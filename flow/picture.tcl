# Layout picture of a stage database, for the run records
# The image is drawn by the GUI's renderer, which must be shown once even offscreen.

read_db $::env(IMAGE_DB)
gui::show "" false
save_image -resolution 0.2 -display_option {Layers/* false} -display_option {Tracks/* false} $::env(IMAGE_OUT)
exit
