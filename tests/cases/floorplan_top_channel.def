# Outline, outer rows and 40 macros of the placed top, with g_host[7].u_port 8 um east of its place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 832896 209790 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 15384 BY 1 STEP 54 0 ;
ROW ROW_768 asap7sc7p5t 1080 208440 N DO 15384 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - g_host\[0\].u_port rxb_port + FIXED ( 12960 4320 ) N ;
    - g_host\[0\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 24624 111888 ) FN ;
    - g_host\[0\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 40984 111888 ) N ;
    - g_host\[0\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 72144 111888 ) FN ;
    - g_host\[0\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 88504 111888 ) N ;
    - g_host\[1\].u_port rxb_port + FIXED ( 114912 4320 ) N ;
    - g_host\[1\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 126576 111888 ) FN ;
    - g_host\[1\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 142936 111888 ) N ;
    - g_host\[1\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 174096 111888 ) FN ;
    - g_host\[1\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 190456 111888 ) N ;
    - g_host\[2\].u_port rxb_port + FIXED ( 216432 4320 ) N ;
    - g_host\[2\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 228096 111888 ) FN ;
    - g_host\[2\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 244456 111888 ) N ;
    - g_host\[2\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 275616 111888 ) FN ;
    - g_host\[2\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 291976 111888 ) N ;
    - g_host\[3\].u_port rxb_port + FIXED ( 317952 4320 ) N ;
    - g_host\[3\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 329616 111888 ) FN ;
    - g_host\[3\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 345976 111888 ) N ;
    - g_host\[3\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 377136 111888 ) FN ;
    - g_host\[3\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 393496 111888 ) N ;
    - g_host\[4\].u_port rxb_port + FIXED ( 419472 4320 ) N ;
    - g_host\[4\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 431136 111888 ) FN ;
    - g_host\[4\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 447496 111888 ) N ;
    - g_host\[4\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 478656 111888 ) FN ;
    - g_host\[4\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 495016 111888 ) N ;
    - g_host\[5\].u_port rxb_port + FIXED ( 520992 4320 ) N ;
    - g_host\[5\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 532656 111888 ) FN ;
    - g_host\[5\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 549016 111888 ) N ;
    - g_host\[5\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 580176 111888 ) FN ;
    - g_host\[5\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 596536 111888 ) N ;
    - g_host\[6\].u_port rxb_port + FIXED ( 622512 4320 ) N ;
    - g_host\[6\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 634176 111888 ) FN ;
    - g_host\[6\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 650536 111888 ) N ;
    - g_host\[6\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 681696 111888 ) FN ;
    - g_host\[6\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 698056 111888 ) N ;
    - g_host\[7\].u_port rxb_port + FIXED ( 732032 4320 ) N ;
    - g_host\[7\].u_queue.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 735696 111888 ) FN ;
    - g_host\[7\].u_queue.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 752056 111888 ) N ;
    - g_host\[7\].u_queue.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 783216 111888 ) FN ;
    - g_host\[7\].u_queue.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 799576 111888 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
