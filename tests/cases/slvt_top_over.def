# Top with its 8 partitions, one SRAM and 3 logic cells, 1 of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 832896 209790 ) ;
COMPONENTS 13 ;
    - g_host\[0\].u_port rxb_port + FIXED ( 12960 4320 ) N ;
    - g_host\[1\].u_port rxb_port + FIXED ( 114912 4320 ) N ;
    - g_host\[2\].u_port rxb_port + FIXED ( 216864 4320 ) N ;
    - g_host\[3\].u_port rxb_port + FIXED ( 318816 4320 ) N ;
    - g_host\[4\].u_port rxb_port + FIXED ( 420768 4320 ) N ;
    - g_host\[5\].u_port rxb_port + FIXED ( 522720 4320 ) N ;
    - g_host\[6\].u_port rxb_port + FIXED ( 624672 4320 ) N ;
    - g_host\[7\].u_port rxb_port + FIXED ( 726624 4320 ) N ;
    - g_host\[0\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 24624 111888 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_sched.grant\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _00001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - _00002_ BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
