# Picture of the partition from its DEF
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(DEF)

# Cells, lane regions and the signal wires of M4 to M6: the supply grid, fill and the lower
# layers would cover everything
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} -display_option {Layers/M3 false} $::env(IMAGE)
