run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,commit or note
port_place_1,2026-12-20,rxb_port,detailed placement,73.9,0,18.5,0.098,not routed,5382,30572 with taps,uncommitted; core 93.96 um square gave 61% utilization
port_place_2,2026-12-20,rxb_port,detailed placement,78.7,0,18.6,not kept,not routed,5373,not kept,uncommitted; core 96.3 um square for 58%
port_place_3,2026-12-20,rxb_port,detailed placement,51.6,0,18.8,0.095,not routed,5398,not kept,"uncommitted; lane regions tried, on a newer netlist than run 2"
port_place_4,2026-12-20,rxb_port,detailed placement,36.0,0,18.8,0.096,not routed,5414,29884,uncommitted; lane regions adopted; newer RTL (27428 cells in synthesis)
top_place_0a,2026-12-20,rxb_top,detailed placement,-84.1,-1286,46.8,0.099,not routed,12790,not kept,uncommitted; stand-in partition views without arcs; design repair only
top_place_0b,2026-12-20,rxb_top,detailed placement,14.9,0,46.1,0.099,not routed,not kept,not kept,uncommitted; stand-in partition views; timing repair added
top_place_0c,2026-12-20,rxb_top,detailed placement,-1028.2,-677509,53.6,0.099,not routed,13488,not kept,uncommitted; stand-in partition views; queue band regions tried and dropped
top_place_0d,2026-12-20,rxb_top,global placement (stopped),not reached,not reached,not reached,0.21,not routed,not kept,not kept,uncommitted; stand-in partition views; column regions tried and dropped
top_place_0e,2026-12-20,rxb_top,detailed placement,-355.8,-557930,45.5,0.099,not routed,8895,63153 with ties,uncommitted; stand-in partition views; second RTL (52248 own cells in synthesis)
top_place_0f,2026-12-20,rxb_top,detailed placement,-330.3,-448903,44.4,0.099,not routed,not kept,not kept,uncommitted; stand-in partition views; third RTL (45731 own cells in synthesis)
top_place_0g,2026-12-20,rxb_top,detailed placement,-282.3,-445147,44.6,0.099,not routed,7658,not kept,uncommitted; stand-in partition views; third RTL; buffers on the test inputs
port_place_5,2026-12-20,rxb_port,detailed placement,53.3,0,18.5,not kept,not routed,5065,27837 plus 1214 taps,EB_DEPTH 6; core 93.42 um square for 58.0%
top_place_1,2026-12-20,rxb_top,detailed placement,-674.7,-488497,45.8,not kept,not routed,91826,71961 plus 20876 taps,first run on the placed partition's views; queue read paths 300-380 ps short
top_place_2a,2026-12-20,rxb_top,detailed placement,-34.2,-654,46.0,not kept,not routed,92639,50528 in synthesis,uncommitted; parked header fields registered; backlog run fails so the RTL was not kept
top_place_2b,2026-12-20,rxb_top,detailed placement,-349.3,-600810,46.5,not kept,not routed,92398,49973 in synthesis,uncommitted; registered resets and space; barrier released a cycle late (stream use 78.1%)
top_place_2c,2026-12-20,rxb_top,detailed placement,-382.6,-611648,45.3,not kept,not routed,92540,50968 in synthesis,uncommitted; as top_place_2 with read addresses picked ahead
top_place_2,2026-12-20,rxb_top,detailed placement,-326.5,-592752,46.1,not kept,not routed,92555,50899 in synthesis,commit 2ac969c; registered resets and space; barrier compared ahead; parked SRAM header still in the grant path
port_place_6,2026-12-20,rxb_port,detailed placement,128.7,0,7.6,not kept,not routed,5088,28262 plus 1214 taps,commit 897cd7e; elastic-buffer read mux over the real entries
top_place_3a,2026-12-20,rxb_top,detailed placement,-113.3,-16808,46.2,not kept,not routed,not kept,52572 in synthesis,uncommitted; parked header fields registered and slice 0 read a header ahead; read address still selected by the grant
top_place_3b,2026-12-20,rxb_top,detailed placement,10.7,0,46.3,not kept,not routed,92914,52867 in synthesis,uncommitted; as top_place_3a with the grant on the read enables only; over the cell limit and stream use 77.2%
top_place_3c,2026-12-20,rxb_top,detailed placement,3.7,0,46.6,not kept,not routed,92940,51536 in synthesis,uncommitted; as top_place_3b with the barrier compared after the grant; 536 cells over the limit and stream use 77.2% so the RTL was not kept
top_place_3,2026-12-20,rxb_top,detailed placement,13.0,0,46.5,not kept,not routed,92855,81210 plus 20931 taps,commit b52a149; RTL of top_place_3c; 51761 cells in synthesis (limit 51000); workload 77.2% at seed 1
top_place_4,2026-12-20,rxb_top,detailed placement,2.5,0,40.4,not kept,not routed,not kept,82795 plus 20931 taps,scan flops swapped in at the top (12220 SDFH); RTL of b52a149
port_route_1,2026-12-20,rxb_port,GDS,41,0,15,164 gcell edges,0,5201,not kept,commit ef3fcd0; read mux joins its lane column (global route overflow 4994 before)
port_route_2,2026-12-20,rxb_port,GDS,not kept,not kept,not kept,not kept,0,not kept,not kept,uncommitted; scan chains stitched; shift hold repaired without the built-tree budgets (3415 buffers)
port_route_3,2026-12-20,rxb_port,GDS,406,0,-12.1 shift,not kept,0,not kept,not kept,commit c09a08a; rx_* held in shift; 125 shift hold buffers
port_route_4,2026-12-20,rxb_port,GDS,58.5,0,0.4,not kept,0,5475,31457 plus 1214 taps,commit 1b7129c; lane inputs held 120 ps before the mean arrival (2929 hold buffers)
top_route_1,2026-12-20,rxb_top,GDS,-149.4,-3986,1.3,4025 gcell edges,0,96296 with macros,107777 plus 20931 taps,commit 330abca; first routed top; SRAM clocks on pair buffers; 9056 hold buffers
port_route_5,2026-12-20,rxb_port,GDS,32.7,0,14.1,not kept,0,not kept,not kept,commit 070a954; core 97.2 um square; M5 straps every 2.7 um; routed ECO in both modes
top_route_2,2026-12-20,rxb_top,GDS,-194.0,not kept,6.5,not kept,0,not kept,not kept,commit 070a954; outline 888.2 x 221.9 um core; routed ECO in both modes
port_route_6,2026-12-20,rxb_port,GDS,36.3,0,11.4,not kept,0,5518,32312 plus 3993 taps and fill,commit a7fb1b4; scan_clk port buffer; shift crossings without hold checks; utilization 58.4% routed (53.8% placed)
top_route_3,2026-12-20,rxb_top,GDS,-190.7,not kept,5.1,not kept,0,103261 with macros,120879,commit a7fb1b4; utilization 52.4%; outline 890.35 x 224.10 um
top_route_4,2026-12-20,rxb_top,GDS,-84.6,-2476,0.7,not kept,0,not kept,not kept,commit 11fcb42; partition clock pins on repeater chains; core insertion 562 ps and skew 108 ps at SS
port_route_7,2026-12-20,rxb_port,GDS,36.9,0,10.9,not kept,0,not kept,not kept,commit 5441720 (RTL assertions wait for reset; netlist unchanged) and 1bbdb47; sign-off 14 checks passed before it was stopped; shift hold -0.3 ps at scan_in[2]
port_route_8,2026-12-20,rxb_port,GDS,39.0,0,12.0,not kept,0,5460,32025 plus taps and fill,commit ba8d6b9; routed ECO reads its parasitics before the constraints; SIGNOFF PASS (+42.3 ps setup and +12.4 ps hold)
top_route_5,2026-12-20,rxb_top,GDS,-556.8,-12554,-38.1,not kept,0,not kept,not kept,commit 47d3436; scan_clk chains (shift hold buffers 23920 -> 4370); scan_out bound of 700 ps unmeetable from the west partitions; supplies marked dont_touch
top_route_6,2026-12-20,rxb_top,global route (stopped),-256.6,-91861,24.1,not kept,not routed,not kept,not kept,commit cf58b21; repair settings of the tool layer; synthesis relaxed the clock (FLOW-042) on the scan_out delay
top_route_7,2026-12-20,rxb_top,GDS,-161.5,-81939,16.1,not kept,0,104392,130695,commit cbe41db; scan outputs gated by scan_mode; no scan_out delay; 28190 hold buffers (44724 in route 4); final report with the SPEF in both corners
top_route_8,2026-12-20,rxb_top,GDS,-345.6,-88776,29.6,not kept,0,not kept,not kept,commit 274389f; scan_out port buffers and SRAM clock repeaters (sign-off electrical passes); hold buffers on mem*_ready inputs (sign-off setup -330 ps at SS)
top_route_8_eco_a,2026-12-21,rxb_top,routed ECO only (trial),-251.6,not kept,15.8,not kept,not routed to GDS,not kept,not kept,uncommitted trial on route 8's routed database: hold repair of missed ends only (0 functional and 37 shift hold buffers); a slew repair left a path 130 ps later
top_route_8_eco_b,2026-12-21,rxb_top,routed ECO only (trial),-126.6,not kept,15.8,not kept,not routed to GDS,not kept,not kept,as trial A with the worst ends repaired again and rounds kept for any gain; these settings are commit 847204c
top_route_9,2026-12-21,rxb_top,GDS,-123.7,-50584,18.4,1581 gcell edges at global route,0,not kept,128440,commit 6f0a7de; M5 straps every 2.7 um; scheduler change of commit 3a2ed99; top ECO settings of commit 847204c; sign-off setup -118.1 ps on 1352 endpoints; electrical passes; VSS drop 2.87%; insertion 625.1 ps at SS
top_route_10_try1,2026-12-21,rxb_top,detailed route (stopped),-171.0 at global route,-99718 at global route,4.5,177 gcell edges at global route,about 630 after 11 passes,not kept,not kept,commit f6ad434; AO22 root mux near the partitions; partition chains from a root buffer at twice the width and spacing; M8 and M9 every 5.4 um
top_route_10_try3,2026-12-21,rxb_top,global route (failed),-121.9 at the tree step,-40769 at the tree step,1.0,gave up after repair,not routed,not kept,not kept,commit fd4907f; plain chains; the incremental route after repair gave up (430 nets)
top_route_10_try6,2026-12-21,rxb_top,global route (stopped),-387.9,-155966,12.7,not kept,not routed,not kept,not kept,commit a85a4d2; chains at twice the spacing; setup after repair 277 ps worse than route 9 (runs/top_route_10.rst)
top_route_11,2026-12-21,rxb_top,GDS,-249.6,-78122,21.3,1391 gcell edges at global route,0,not kept,not kept,commit f697ec6; route 9's tree with M8 and M9 straps every 5.4 um; 48 shift hold buffers on mem*_ready in the routed ECO; sign-off setup -240.1 ps at SS and -37.5 ps at TT; static drop 1.71% VDD and 2.10% VSS (passes)
port_route_9,2026-12-21,rxb_port,GDS,12.0,0,5.3,not kept,0,not kept,not kept,commit fe8f545 (chains end on the core tree; lane input branch; hold at the fast corner alone); sign-off failed port_buffers (core_rst_n rebuffered after the tree) and clock slew at TT (79.5 ps on the lane input branch)
top_route_12,2026-12-21,rxb_top,routed ECO (stopped),-82.7,not kept,15.4,1960 gcell edges at global route,0,not kept,not kept,commit fe8f545 with partition route 9; nine clocks; SRAM taps by predicted arrival; setup -44.4 ps at the tree step and -129.5 ps at global route (SRAM read data into read_word and q_class into fetch_address); the ECO guard stopped on a missing output name and the partition was rebuilt under it
top_place_4,2026-12-21,rxb_top,detailed placement (trial),-261.8,-309148,35.0,not routed,not routed,100380,not kept,uncommitted trial of read registers beside their SRAM pins on route 12's floorplan; the one-cycle scheduler loop got longer (host 0's parked_stream into host 7's SRAM read enable); route 12 read -38.4 ps at the same stage
port_route_10,2026-12-21,rxb_port,GDS,35.8,0,5.1,not kept,0,not kept,not kept,commit 6a9350b; every port net held before setup repair; shift hold -48.1 ps at scan_in[3] (the held net could take no hold buffer); not signed off
port_route_11,2026-12-21,rxb_port,GDS,24.1,0,5.3,not kept,0,not kept,not kept,commit 8022819; port nets that reach buffers alone are held; shift hold +6.6 ps
top_clock_try1,2026-12-21,rxb_top,global route (stopped),-157.3,-3399,15.1,2227 gcell edges at global route (3158 after repair),not routed,not kept,not kept,commit 6bcbab1; root mux at the core_clk pin and partition H-tree on M6 and M7; tree step -28.0 ps; insertion 587.4 ps and skew 75.5 ps at SS from global-route parasitics; not routed since setup at global route is worse than route 9
top_clock_try2,2026-12-21,rxb_top,global route (stopped),-104.3,-45342,15.0,2510 gcell edges at global route (3326 after repair),not routed,not kept,not kept,commit 30c4ce9; SRAM pair buffers counted at 55 ps and partitions aimed 65 ps after the mean; tree step -83.3 ps; insertion 565.2 ps and skew 83.0 ps at SS from global-route parasitics; not routed for lack of time
top_route_14,2026-12-21,rxb_top,routed ECO (stopped),-135.9,not kept,12.9,not kept,not kept,not kept,not kept,branch clock at 959a4bc with partition route 11: clock root at the pin and an H-tree to the partitions; -158.5 ps at global route; a fresh session after the shift ECO read -215.6 ps and the ECO guard stopped the stage; not routed to GDS
top_route_15,2026-12-21,rxb_top,global route (stopped),-162.5,not kept,-21.2,not kept,not routed,not kept,not kept,commit 14511e5 with partition route 11: hold repaired after the tree in one fast-corner session a mode (9313 hold buffers) and not at global route; setup fell from -74.1 ps at the tree step to -162.5 ps at global route (route 13: -83.0 ps); stopped and reverted
top_route_13,2026-12-21,rxb_top,GDS,-49.4,-2615,17.9,2377 gcell edges at global route,0 router violations,103845,126942,commit 70ec9a1 with partition route 11; nine clocks; partition views with wires; SRAM taps by predicted arrival; flow -58.1 ps after the routed ECO; sign-off setup -49.4 ps on 300 endpoints; electrical fails on 50 scan enable pins (343.5 ps against 320); core insertion 609.2 ps and skew 151.0 ps at SS; 21555 hold cells
port_route_11_signoff,2026-12-21,rxb_port,sign-off,30.1,0,4.4,not kept,0,5210.6,29589,whole sign-off run at commit 70ec9a1: SIGNOFF PASS (28 checks)
port_gray_trial,2026-12-21,rxb_port,GDS,19.3,not kept,5.1,not kept,not kept,not kept,29682,branch gray commit 1453ff5: a 160 ps bound on the Gray pointer bits appended to the layout constraints; make gray-report on the flow extraction passes 16 of 16 buses (widest spread 23.6 ps; route 11: 98.0 ps); slack from the routed ECO's reading; not signed off
top_route_16,2026-12-21,rxb_top,GDS,35.0,0,15.0,2377 gcell edges at global route (route 13's),0 router violations,103843,127045,commit 222cbcd with partition route 11: route 13's routed database with a new routed ECO (threshold swaps to SLVT on late paths; the scan trees' slew in a session of their own; shift mode first); flow +24.6 ps at the final report; sign-off at commit 0e63895: every check that reported passes (23 in 1 h 41 min on 13 cores); the slow corner's timing audits did not end within the session; 1923 SLVT cells; 21555 hold cells
port_gray_trial_signoff,2026-12-21,rxb_port,sign-off,31.1,0,5.3,not kept,0,not kept,29682,whole sign-off run of the Gray trial partition (branch gray commit 1453ff5): SIGNOFF PASS (28 checks) in 25 min on 8 cores; make gray-report on its extraction: 16 of 16 buses; widest spread 24.2 ps
top_route_17_trial,2026-12-21,rxb_top,GDS,11.5,0,13.3,not kept,0 router violations,103780,123293,branch gray commit 1453ff5 on the Gray trial partition; built from synthesis; global route -115.4 ps; ECO -57.2 to +15.2 ps; final report -6.8 ps; sign-off slack and electrical pass (--only); flat setup +3.8 ps; core_clk 576.5 ps and 128.2 ps skew at SS; not in the design
port_route_12,2026-12-22,rxb_port,global route (GRT-0116),not kept,not kept,not kept,"10,462 tracks",not routed,not kept,not kept,commit 3efc283: decoded full flag and 160 ps Gray bound; lane columns stopped at eight levels and left 210 gates a lane above their edge
port_route_13,2026-12-22,rxb_port,sign-off,53.6,0,4.2,0,0,5176.2,not kept,commit c63f5fb: lane columns to any depth; whole sign-off run failed electrical (scan_in[2] with no port buffer) and mutants (83.3%)
port_route_14,2026-12-22,rxb_port,GDS,54.6,0,4.6,0,0,not kept,not kept,commit cc64ee3: a buffer at each scan input pin; sign-off slew failed on scan_in[0]'s buffer resized to HB1xp67 (374.4 ps)
port_route_15,2026-12-22,rxb_port,GDS,52.9,0,4.1,0,0,not kept,not kept,commit 79d93d3: scan input buffers do-not-touch; signoff --only slack and electrical pass
top_route_18,2026-12-22,rxb_top,GDS,-21.3,not kept,15.7,"4,391 at global route",0 router violations,not kept,not kept,commit c63f5fb with partition route 13: read registers left to the placer; signoff --only slack and electrical
top_route_19,2026-12-22,rxb_top,routed ECO (stopped),-202.5,not kept,not kept,"4,115 at global route",not kept,not kept,not kept,uncommitted: slice 1-3 read registers at the SRAM pins; ECO extraction stopped with RCX-0577
top_route_20,2026-12-22,rxb_top,GDS,4.1,0,15.2,not kept,0 router violations,not kept,not kept,commit ad62146's flow on commit 79d93d3's RTL with partition route 15: read registers halfway to the stream ports; signoff --only slack and electrical
port_route_15_signoff,2026-12-22,rxb_port,sign-off,52.9,0,4.1,0,0,5176.3,29295,whole sign-off run at commit 0dc35ea: SIGNOFF PASS (27 checks); release run failed record only (started before the figures were committed)
top_route_21,2026-12-22,rxb_top,GDS,-87.1,-87330,11.5,"664 at global route",0 router violations,106490,148459,commit 0dc35ea with partition route 15: first queue mends; whole sign-off run stopped in the timing audits (slack and mutants failed)
top_trial_skew,2026-12-22,rxb_top,global route,-119.0,-97872,15.7,not kept,not routed,not kept,not kept,uncommitted: route 21's placement with clock_tree_synthesis -max_skew 25 (route 21: -272.6 ps); -max_skew 12 gave the same tree; useful skew 60 ps changed nothing; tree repair with useful skew -244.7 ps
top_trial_rtl,2026-12-22,rxb_top,global route,-151.1,-121931,22.8,not kept,not routed,not kept,not kept,uncommitted: the restructured queue and stream output (no scheduler change yet) with -max_skew 25; placement -85.4 ps; synthesis at high effort placed at -106.2 ps; 125 long nets on M5-M7 -132.9 ps with a larger TNS
top_route_22,2026-12-22,rxb_top,GDS,10.4,0,11.2,"316 at global route, 2 after repair",0 router violations,102214,141480,flow of commit 231140a (main from c136af6) with partition route 15: scheduler loop restructured cycle for cycle and -max_skew 25; whole sign-off run at commit 9a54d2e
port_route_15_rebuild,2026-12-23,rxb_port,sign-off,52.9,0,4.1,not kept,0,5176.3,not kept,commit a525f9d on a new machine: route 15 rebuilt from synthesis with the same figures; whole sign-off run failed record only (run without --record); make check-floorplan-port-routed failed at 55.2% against 58
top_route_23,2026-12-23,rxb_top,GDS,13.0,0,16.1,"656 edges over capacity after global-route repair, all with free tracks",0 router violations,not kept,not kept,commit a525f9d with partition route 15: second queue and scheduler mends; die 904.2 x 227.6 um over the die-area goal; not signed off
port_route_16,2026-12-23,rxb_port,sign-off,23.1,0,4.7,0,0,5198.2,29501,commit 77a24fe: core 94.77 um square; 58.3% routed; whole sign-off run with --record: SIGNOFF PASS (27 checks) on 6 cores
top_route_24,2026-12-23,rxb_top,GDS,3.2,0,14.2,"4,732 edges over capacity after global-route repair, all with free tracks",0 router violations,102395,147557,flow of commit 7003679 on partition route 16: first ECO stopped on an open net left by a swap take-back; signoff --only slack and electrical pass (flow +1.2 ps setup +4.9 ps hold)
port_route_16_record,2026-12-24,rxb_port,sign-off,23.1,0,4.7,0,0,5198.2,29501,route 16 rebuilt on a new machine with the scheduler of commit e6178c0; whole sign-off run with --record: SIGNOFF PASS (27 checks); stream utilisation 80.4%
top_route_25,2026-12-23,rxb_top,GDS,15.0,0,14.4,not kept,0 router violations,not kept,not kept,commit 4703560 with partition route 16: clock root mux under the core_clk pin; flow extraction: insertion 610.0 ps and skew 129.8 ps at SS
top_route_26,2026-12-23,rxb_top,GDS,-8.9,not kept,11.8,not kept,0 router violations,not kept,not kept,SRAM taps behind a repeater and partitions aimed 30 ps later: insertion 588.1 ps and skew 61.2 ps at SS (flow extraction) but -147.0 ps at global route; not kept
top_route_27,2026-12-23,rxb_top,GDS,15.0,0,14.6,not kept,0 router violations,not kept,not kept,commit 9cddc8c: scheduler leaves a buffer earlier and six ECO rounds; sign-off extraction: insertion 567.8 ps and skew 59.8 ps at SS; outputs 416.8 ps short from the clock pin; whole run stopped
top_route_28,2026-12-24,rxb_top,GDS,15.0,0,15.5,not kept,0 router violations,not kept,not kept,stream outputs repaired with 60 ps of margin at global route: worst stream output 81.1 ps against 65.7 (flow extraction); not kept
top_route_29,2026-12-24,rxb_top,GDS,15.1,0,15.5,"1,423 edges over capacity after global-route repair, all with free tracks",0 router violations,99166,152902,flow of commit b8fc8f9 on partition route 16: stream outputs repaired with 100 ps of margin; insertion 567.9 ps and skew 57.3 ps at SS; flat hold +4.2 ps at FF; outputs 393.8 ps short from the clock pin; whole sign-off run failed the port buffer of core_clk and was stopped
top_route_30,2026-12-24,rxb_top,global route,-143.4,-218877,15.8,not kept,not run,not kept,not kept,port buffer at core_clk and the root mux in LVT before the tree: another tree and -143.4 ps at global route; stopped in the ECO
top_route_31,2026-12-24,rxb_top,GDS,15.0,0,15.5,"1,478 edges over capacity after global-route repair, all with free tracks",0 router violations,not kept,145468,flow of commit 86aebfb on partition route 16: port buffer and LVT root mux after the tree; insertion 584.1 ps and skew 56.5 ps at SS; flat hold +4.4 ps at FF; outputs 407.1 ps short from the clock pin
top_route_32,2026-12-25,rxb_top,GDS,-35.7,not kept,10.1,not kept,not checked,198998,not kept,RTL of commit b98e1c0 (head park only while the stream is not about to be free) with the flow of 86aebfb: -243.5 ps at global route; worst paths from one stream's accepted-beat reports to another stream's waits across the die; logs only
top_route_34,2026-12-25,rxb_top,detailed placement,-675.8,not kept,not kept,not routed,not routed,not kept,not kept,side slot of each stream output (84612 synthesized cells): the side-slot decision in every request of the grant loop; stopped after placement; taken out of the design
top_route_35,2026-12-25,rxb_top,detailed placement,-583.7,not kept,35.3,not routed,not routed,not kept,not kept,side slot with the waits shown from the grant records (commit 38ba8db); stopped after placement; taken out of the design
top_route_36,2026-12-25,rxb_top,GDS,-72.5,-81688,15.6,not kept,not checked,213713,not kept,exact posted-write wait of commit 23d5cc7 (100166 synthesized cells): -277.3 ps at global route and -72.5 ps after six ECO rounds; die over the goal of 213000 um2; logs only; taken out of the design
top_route_33,2026-12-25,rxb_top,GDS,-1.0,0,15.5,not kept,0 router violations,198998,153424,RTL of commit 5c34cf2 (accepted-beat reports registered at each stream) with the flow of 86aebfb: -151.5 ps at global route and +0.7 ps after three ECO rounds; flat setup -8.4 ps on mem3_ready to stream 3's head clock gate; whole sign-off run stopped after 28 minutes (every check to slack and corners passed)
top_route_37,2026-12-25,rxb_top,GDS,9.3,0,15.5,not kept,0 router violations,198998,153424,route 33 with stream 3's head clock gate swapped to LVT after fill (flow of commit f459154); insertion 532.9 ps and skew 98.2 ps at SS; flat setup +4.7 ps and hold +4.0 ps at FF; outputs 361.3 ps short from the clock pin
