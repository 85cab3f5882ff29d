# =============================================================================
# layout_image_view.tcl : view settings and image of the layout
# =============================================================================

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The view leaves out cells of under a few pixels, and at 1,200 pixels
# across the block its cells still show
save_image -width 1200 $::env(IMAGE)
