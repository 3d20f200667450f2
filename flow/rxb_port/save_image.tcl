# Picture of a placed partition
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def $::env(DEF)

# Cells and pins only: the supply grid would cover everything
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
