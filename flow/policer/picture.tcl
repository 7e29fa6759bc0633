# Picture of a layout, for openroad with QT_QPA_PLATFORM=offscreen
# PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG come from the environment, and
# PICTURE_LAYERS may name the metal layers to draw.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, and only the metal named, without tracks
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
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
