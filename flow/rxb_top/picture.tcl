# Picture of a placed rxb_top, from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1400 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_FILE)
