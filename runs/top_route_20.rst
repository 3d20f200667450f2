Top routes 18 to 20: where the SRAM read registers stand
========================================================

Routes 18 to 20 rebuild the top on the RTL of commit c63f5fb (the elastic
buffer's decoded full flag, before the queue and scheduler mends) to find
what sets its slow-corner setup. Each takes about 25 minutes on 4 threads
(``make final-top THREADS=4``).

Route 18: the read data's cycle
-------------------------------

On partition route 13 the top met hold and the electrical limits but missed
setup at the slow corner by 21.3 ps on 21 endpoints (``signoff run --only
slack,electrical``), all of them SRAM reads of host 0::

    g_host[0].u_queue.g_ram[3].u_ram.u_macro/rclk            532.4
    g_host[0].u_queue.g_ram[3].u_ram.u_macro/rdata_out[35]   772.2   (access 239.8)
    27 buffers (BUFx12f, SLVT)                              1322.0
    g_host[0].u_queue.read_word[227]/D                      1324.8   slack -15.6 (flow)

The register stood at (488.9, 162.3) um, 380 um from its SRAM at (105.4,
115.7) and east of stream 0's registers, so the SRAM's access and all of the
wire fell in one cycle. The paths after it, through the crossbar to the
streams' data registers, had 333 ps in hand. The setup margin into the SRAMs'
read address pins was 0.5 ps, so clocking the SRAMs earlier was no way out.

Flat timing's new section on the SRAM paths read the access as timed at
239.8 ps (the view's 218 ps with the late derate of 1.10) and the slowest
access that this layout tolerates at 218.7 ps.

Routes 19 and 20: the read registers placed by the flow
-------------------------------------------------------

The upper SRAM slices (1 to 3) carry data alone, while slice 0 also feeds the
header fields into the one-cycle scheduler loop. Their read registers are now
placed by ``flow/rxb_top/read_registers.tcl`` before global placement and
held there through it.

===========================  ==============  ==============  ==============
Top route                    18              19              20
===========================  ==============  ==============  ==============
Partition route              13              13              15
Read registers, slices 1-3   placer          SRAM pins       halfway
Setup, detailed placement    -37.6 ps        +7.4 ps         -46.7 ps
Setup after the tree         -98.3 ps        +0.4 ps         -46.0 ps
Setup at global route        -176.0 ps       -217.0 ps       -148.7 ps
Setup before the ECO         -128.7 ps       -202.5 ps       -107.1 ps
Setup after the ECO (flow)   -15.6 ps        (stopped)       +0.8 ps
Sign-off setup, SS           -21.3 ps        (none)          +4.1 ps
Sign-off hold, FF            +15.7 ps        (none)          +15.2 ps
===========================  ==============  ==============  ==============

At the SRAM pins (route 19) the long wire moved to the crossbar's cycle,
from host 0 and host 7 to the far streams, and global route read -217.0 ps
there. Its routed ECO stopped at the extraction with RCX-0577: the last
repair round was undone but left three hold buffers unrouted. Halfway from
the pins to the centre of the stream data ports (route 20) both cycles share
the distance, and the worst paths at placement are the scheduler loop's
(``staged`` into the SRAM read enables), not the read data. Route 20 is the
first top since route 16 to meet setup at sign-off's slow corner, on a
typical-only SRAM view (an estimate). Neither route had a whole sign-off run.
