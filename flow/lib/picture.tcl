# Layout picture of a level

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros without the supply straps, which cover them
set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/Metal5 Tracks/Pref Tracks/Non\ Pref} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
