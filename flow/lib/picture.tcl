read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# The supply straps would hide the cells, so they are left out.
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BUILD_DIR)/$::env(STAGE)_full.png
