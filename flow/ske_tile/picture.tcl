read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

save_image -width 360 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
