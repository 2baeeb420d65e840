read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def
save_image -resolution 0.05 $::env(BUILD_DIR)/$::env(STAGE).png
