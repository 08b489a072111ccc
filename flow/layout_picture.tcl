# Layout picture

read_db $::env(WPQ_PICTURE_DB)

# Hide the supply grid. The placed picture also hides the metal and vias, so
# that the cells show.
set options {}
if {$::env(WPQ_PICTURE_METAL) == 0} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[regexp {^(M[1-9]|V[1-9])$} [$layer getName]]} {
            lappend options -display_option [list "Layers/[$layer getName]" false]
        }
    }
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}

# Draw at a quarter micron a pixel, since coarser pictures leave the cells out
save_image -resolution 0.25 {*}$options $::env(WPQ_PICTURE)
puts "layout_picture: wrote $::env(WPQ_PICTURE)"
