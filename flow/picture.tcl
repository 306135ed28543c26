# Picture of a stage's layout, from its DEF

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets and the mesh hide the cells, so only signal layers are shown.
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -width 1600 {*}$options $::env(PICTURE_FILE)
