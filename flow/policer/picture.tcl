# Picture of a layout, for openroad with QT_QPA_PLATFORM=offscreen
# PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG come from the environment, and
# PICTURE_LAYERS may name the metal layers to draw.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, and only the metal named, without tracks
# Without metal the spares are in magenta with each group labelled. The
# metal would hide the highlights, so a picture with metal leaves them out.
# Highlights and labels need the GUI, so the drawing runs inside a hidden one.
proc draw_picture {} {
    set shown {}
    if {[info exists ::env(PICTURE_LAYERS)]} {
        set shown $::env(PICTURE_LAYERS)
    }
    set options {}
    foreach control {Tracks/Pref {Tracks/Non Pref}} {
        lappend options -display_option [list $control false]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
    }

    if {$shown eq ""} {
        set block [ord::get_db_block]
        set units [expr {double([$block getDbUnitsPerMicron])}]
        set corners [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
                set box [$inst getBBox]
                dict lappend corners $group [list [$box xMin] [$box yMax]]
            }
        }
        dict for {group points} $corners {
            set x [::tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
            set y [::tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
            gui::add_label [expr {$x / $units}] [expr {$y / $units + 1.0}] g$group
        }
        set spares [select -type Inst -name spare_g* -highlight 3]
        puts "picture: $spares spare cells in [dict size $corners] groups"
    }

    save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
}
gui::show draw_picture false
