# Picture of a placed layout, for openroad with QT_QPA_PLATFORM=offscreen
# PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG come from the environment.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros alone, without tracks or metal
set options {}
foreach control {Tracks/Pref {Tracks/Non Pref} Layers/M1 Layers/M2 Layers/M3 Layers/M4
                 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
