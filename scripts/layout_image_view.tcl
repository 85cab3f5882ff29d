# =============================================================================
# layout_image_view.tcl : view settings and image of the layout
# =============================================================================

gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Spare clusters in the highlight colour, over the cells without wires
if {[info exists ::env(SPARES)]} {
    foreach control {"Nets/Signal" "Nets/Clock" "Nets/Reset"} {
        gui::set_display_controls $control visible false
    }
    select -type Inst -name $::env(SPARES)* -highlight 0
    gui::clear_selections
}

# Cells and nets of a metal-only change in two highlight colours, over the
# cells without the other wires
if {[info exists ::env(CHANGED)]} {
    foreach control {"Nets/Signal" "Nets/Clock" "Nets/Reset"} {
        gui::set_display_controls $control visible false
    }
    set handle [open $::env(CHANGED)]
    foreach line [split [read $handle] "\n"] {
        lassign $line kind name
        if {$kind eq "cell"} {
            select -type Inst -name $name -highlight 0
        } elseif {$kind eq "net"} {
            select -type Net -name $name -highlight 1
        }
    }
    close $handle
    gui::clear_selections
}

# The view leaves out cells of under a few pixels, and at 1,200 pixels
# across the block its cells still show
save_image -width 1200 $::env(IMAGE)
