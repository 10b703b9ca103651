foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
