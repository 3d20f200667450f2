# Picture of rxb_top from its DEF: partitions, SRAMs and the signal wires of M4 to M7

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid, fill and the lower layers would cover everything
save_image -width 1400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE_FILE)
