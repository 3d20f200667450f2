# Partition of 10 logic cells, 4 of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - u_deskew.word_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_deskew.word_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_deskew.word_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - _00001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - _00002_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - _00003_ INVx1_ASAP7_75t_SL + PLACED ( 4320 1620 ) N ;
    - _00004_ INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _00005_ AO21x1_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - _00006_ BUFx2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - _00007_ BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
