run,commit,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
trial-synthesis-part,3cf609c,tracker_part,synthesis,+2,0,,,,4828,DET_SYMBOLS 4 trial: 28157 cells; 2 gave 24340 and 3 gave 26815 (estimated slack)
synth-part-1,ece4c2f,tracker_part,synthesis,,,,,,4385,first flow synthesis: 23783 cells of which 4 SRAMs; 4025 registers
place-part-1,ece4c2f,tracker_part,global placement,+10.47,0,-11.32,0,,4868,51% utilization; hold at FF before the tree; SLVT 11.6%
synth-top-1,43d9850,tracker,synthesis,,,,,,1563,9380 cells with the 8 partitions as black boxes; 2934 registers
place-top-1,43d9850,tracker,global placement,+27.3,0,-10.5,0,,,scan port setup excepted in the flow; without it scan_en -1488 ps
place-top-2,78abdad,tracker,global placement,+19.45,0,-10.48,0,,,partition chains gated with scan_en; 84 max-slew misses (scan_en and gain registers' SE pins); SLVT 11.9%
place-top-3,7291e1e,tracker,global placement,+26.02,0,-9.82,0,,,horizontal channel 9.72 um (was 11.88); 106 max-slew misses; M6 channel mean 42% by guides
mutants-1,d567e9a,tracker,bench mutants,,,,,,,48 of 50 caught; survivors 101 and 104 are equivalent at the ports
mutants-part-1,78abdad,tracker_part,bench mutants,,,,,,,workload run only: 24 of 30 caught (fail)
mutants-part-2,7291e1e,tracker_part,bench mutants,,,,,,,ten runs and sets with weights (1 0 2): 30 of 30 and 18 of 20 caught
route-part-1,3db7b68,tracker_part,GDS,-8.8,-200,-10.2,0,0,4004,router's own extraction; sign-off run 1: setup -5.4 ps and hold -27.0 ps on strip inputs; IR 0.676%
route-part-2,3db7b68,tracker_part,GDS,-13.7,-469,-14.0,0,0,4010,sign-off run 2 (SLVT capture registers): setup -13.7 ps and hold -14.0 ps on strip inputs; IR 0.852%; every other group passes
route-top-1,3db7b68,tracker,GDS,+15.3,0,+0.5,0,0,,partial sign-off: slack and clocks pass; 1587 ports without a buffer
flat-1,3db7b68,tracker,flat timing,-3.4,,-25.2,,,,read wrap setup at SS; sample inputs hold at FF; views without wire parasitics
signoff-part-3,20c84df,tracker_part,GDS,+5.7,,-14.0,0,0,4010,layout of route-part-2 judged at the 780 ps budget: OPEN; IR 0.852%
signoff-part-4,4c91b4e,tracker_part,GDS,-18.4,,+1.1,0,0,4062,SLVT capture and grid pairs at SRAM row ends: VDD 0.44% VSS 0.794%; two port buffers lost (electrical)
signoff-part-5,8213c1e,tracker_part,GDS,-12.1,-317,-1.1,0,0,,electrical and slack only: electrical passes with the port buffers kept
signoff-top-1,3bc2ad0,tracker,GDS,-35.8,-356,,0,,,whole run without DRC: input wrap setup; netlist reader refused final.v (clk_tap_hub); 78 trunk nets without parasitics; 1508 band wells without tap
route-top-trial,3f2a2b2,tracker,detailed route,+1.0,0,+6.2,0,1,,probe on run 1's placement: wrap chains on M6-M7 and rebuilt as BUFx12f at 90 um; read wrap 691 -> 454 ps pin to pin
signoff-part-6,3f2a2b2,tracker_part,GDS,+9.4,,+5.5,0,0,4068,every check passes (slack and IR failed only as stale pending rows); channel straps whole; budgets 700/730 ps
signoff-part-7,ba70585,tracker_part,GDS,+16.3,,+4.8,0,0,4302,SIGNOFF PASS recorded; frozen RTL with tone steering; 25757 synthesized cells; IR 0.387/0.423%; 29.3 mW
signoff-top-2,c4d3771,tracker,GDS,-1.5,-1.5,,0,,,partial: setup -1.5 ps smp_in_valid into u_part0; power stopped on SRAM macro power set at the top; DRC not finished (stopped)
signoff-top-3,80a6f23,tracker,GDS,+0.008,0,+3.5,0,0,2850,26 checks pass; IR 2.98/3.85% with one feed point a bump (1.48/1.848% with 16 um pads); DRC levels record failed only on stale pending rows; 248.3 mW
flat-2,80a6f23,tracker,flat timing,+1.8,,-18.2,,,,every setup group passes (read wrap +44.7); sample inputs hold -18.2 ps at FF (skew between the levels)
signoff-top-4,80a6f23,tracker,GDS,+0.008,0,+3.5,0,0,2850,SIGNOFF PASS recorded; IR 1.48/1.848% with 16 um pads; mutants 100/95%; coverage 99.5/99.3%; 248.3 mW
handoff-part-1,2234f10,tracker_part,hand-off views,,,,,,,LEF matches GDS; view within 0.33 ps on setup and hold; side outputs up to 7.0 ps early at SS (40 arcs beyond 5 ps)
handoff-top-1,2234f10,tracker,hand-off views,,,,,,,clock tree and finish taken as built; LEF matches GDS; scan_out[17:16] up to 11.7 ps early at SS; 24 exception checks not compared
eco-part-1,e5a2193,tracker_part,routed ECO,+32.14,0,+6.86,,0,,OpenRCX on the lead build's routed partition (11:21 UTC): every target met before any change and 6_route.odb kept; sign-off setup +32.18 ps and hold +8.20 ps
eco-top-1,e5a2193,tracker,routed ECO,+28.43,0,+7.14,,0,,OpenRCX on the lead build's routed top (11:29 UTC): every target met before any change and 6_route.odb kept; sign-off setup +28.43 ps and hold +11.22 ps
handoff-part-2,346deb4,tracker_part,hand-off views,,,,,,,layouts of the sign-off runs; LEF matches GDS; view within 0.28 ps on setup and hold; side outputs up to 7.5 ps early at SS (71 arcs beyond 5 ps)
handoff-top-2,346deb4,tracker,hand-off views,,,,,,,layouts of the sign-off runs; LEF matches GDS; scan_out[17:16] up to 13.9 ps early at SS (14.0 from scan_en); 24 exception checks not compared
signoff-part-8,887ebc6,tracker_part,GDS,+27.8,,+8.1,0,0,4304,clean make signoff; SIGNOFF PASS recorded; IR 0.398/0.420%; 29.57 mW; --release passes (six faults caught)
signoff-top-5,887ebc6,tracker,GDS,+13.3,0,+12.5,0,0,2834,clean make signoff; SIGNOFF FAIL on IR drop VSS 1.934% (1.9%), every other check passes; recorded; 249.5 mW; flat timing +16.6 / +8.3 ps
signoff-top-6,c1a129e,tracker,GDS,+5.3,0,+15.1,0,0,,whole run on the working build; SIGNOFF PASS recorded; IR 1.388%/1.624%; 249.3 mW; M7 pairs every 5.8 um; flat timing +11.0 / +8.3 ps
handoff-part-4,da09948,tracker_part,hand-off views,,,,,,,layouts of c1a129e; check reads outputs at external load plus pin capacitance; every arc within 0.37 ps at SS TT FF; LEF matches GDS
handoff-top-4,da09948,tracker,hand-off views,,,,,,,layouts of c1a129e; every arc within 2.73 ps at SS TT FF; LEF matches GDS; 24 exception checks not compared
release-top-1,c1a129e,tracker,GDS,+5.3,0,+15.1,0,0,2813,signoff run --release on the working build: SIGNOFF PASS 31 checks; 8 faults caught; 86 min on 6 jobs
release-part-2,c1a129e,tracker_part,GDS,+27.8,,+8.1,0,0,4304,signoff run --release on the working build: SIGNOFF PASS 30 checks; 7 faults caught
signoff-part-9,d5afc89,tracker_part,GDS,+27.8,,+8.1,0,0,4304,clean make signoff; SIGNOFF PASS recorded; databases equal to the working build of c1a129e
signoff-top-7,d5afc89,tracker,GDS,+5.3,0,+15.1,0,0,2813,clean make signoff; SIGNOFF PASS recorded; IR 1.388%/1.624%; own checks pass but layer RC (top M2 -5.6%) and stage margins (top place hold 99 ps needed; 93 kept); 121 min
signoff-part-10,ce1e445,tracker_part,GDS,+27.8,,+8.1,0,0,4304,release 1.0: clean make signoff; SIGNOFF PASS recorded; databases equal to d5afc89
signoff-top-8,ce1e445,tracker,GDS,+5.3,0,+15.1,0,0,2813,release 1.0: clean make signoff; SIGNOFF PASS recorded; own checks pass but layer RC (top M2 -5.7%) and stage margins (top place hold); 116 min
trial-top-refit,0c0b6c0,tracker,GDS,+9.8,,+16.6,0,,,top table refitted to c1a129e: layer RC M2 +12.4% M4 +9.6% on the rebuilt top; flat timing weights -19.3 ps; sign-off stopped; not merged
handoff-5,ce1e445,both,hand-off views,,,,,,,release 1.0: make handoff handoff-check integration-figures in the clean build; every check passes; figures equal those of run 4
release-part-3,ce1e445,tracker_part,GDS,+27.8,,+8.1,0,0,4304,signoff run --release in the clean build of release 1.0: SIGNOFF PASS 30 checks; 7 faults caught
release-top-2,ce1e445,tracker,GDS,+5.3,0,+15.1,0,0,2813,signoff run --release in the clean build of release 1.0: SIGNOFF FAIL on faults (rc_scaled fails undamaged: top layer RC miss); 30 checks pass; 7 of 8 faults caught
signoff-top-9,1e7608e,tracker,GDS,+5.3,0,+15.1,0,0,2813,clean make signoff after the placement hold margin raise: SIGNOFF PASS both levels on databases byte-equal to ce1e445; stage margins pass; layer RC (top M2 -5.7%) fails; 100 min
trial-spacing-A,0a50027,tracker,GDS,+15.5,0,+8.3,0,1,,flat timing figures (SS setup, FF hold); channel nets at twice the spacing with the unspaced trial top's table: layer RC M2 +11.6% M4 +10.3%; flat timing passes; one M6 short at u_part7's right edge
trial-spacing-B,f29892d,tracker,GDS,-33.4,,+8.3,0,1,,flat timing figures (SS setup, FF hold); table fitted to A: layer RC within 2.0% on every layer; read wrap -33.4 ps in flat timing; one M6 short at u_part7's right edge stops the ECO
trial-spacing-C,02e1afc,tracker,GDS,+8.7,0,+8.3,0,0,,flat timing figures (SS setup, FF hold); wrap nets at u_part7's right edge on M4 to M7: routes clean; layer RC M7 +3.2% with standard error 1.4% (undecided); ECO targets met
trial-spacing-D,614d283,tracker,GDS,+2.1,0,+8.3,0,0,,flat timing figures (SS setup, FF hold); table fitted to C: layer RC within 3.7% on every layer; flat timing passes; ECO met with 1 vt swap; every stage margin covers its shift
signoff-top-10,34ae8f5,tracker,GDS,+7.6,0,+18.9,0,0,2832,release 1.1: clean make signoff exit 0; SIGNOFF PASS both levels; IR 1.388%/1.622%; 249.1 mW; layer RC within 3.7% on every top layer; stage margins pass; flat timing +2.1/+8.3 ps; 121 min
release-part-4,34ae8f5,tracker_part,GDS,+27.8,,+8.1,0,0,4304,release 1.1: signoff run --release in the clean build: SIGNOFF PASS 30 checks; 7 faults caught; 35 min on 4 jobs
release-top-3,34ae8f5,tracker,GDS,+7.6,0,+18.9,0,0,2832,release 1.1: signoff run --release in the clean build: SIGNOFF PASS 31 checks; 8 of 8 faults caught (rc_scaled included); 64 min on 8 jobs
eco-status-1,17ed46a,tracker_status,GDS,+7.6,0,+18.9,0,0,2834,status register ECO on release 1.1's final database: 26 cells on 100 fill sites (13 fillers back); 87 nets rerouted; frozen and equiv pass; SIGNOFF PASS 30 checks in the working build; 59 min
signoff-top-11,be37ab0,tracker_status,GDS,+7.6,0,+18.9,0,0,2834,release 1.2: clean make signoff exit 0; both levels of release 1.1 byte-equal; ECO applied with the same change list; SIGNOFF PASS partition and changed top; every own check passes on the changed top; 125 min
release-top-4,1604cc9,tracker_status,GDS,+7.6,0,+18.9,0,0,2834,release 1.2: signoff run --release of the changed top in the working build: SIGNOFF PASS 32 checks; 7 of 7 faults caught; 70 min (the run at be37ab0 before it failed one fault whose copy lacked the large liberty files)
trial-0,5097c90,both,GDS,,,,0,0,,release 1.2 flow on the sources with the status register: fit of the clock nets (partition 62.6 ohm/um; top leaves 49.2 and trunk 20.3); top 3778 hold buffers; trunk stage trial 39.4/35.7 to 13.1/13.2 ps at SS/FF
trial-A,c0cb4c6,both,GDS,-1.1,,+2.6,0,0,,first release 1.3 flow without spares or trunk stage: top 169 hold buffers; clock estimate within 2.5%; top layer table refit (M5 +5.6% and M7 -6.0% before); margins of A written
trial-B,1b16c98,both,GDS,+5.8,0,+1.9,0,0,4354,whole release 1.3 flow: partition SIGNOFF PASS (+23.2/+6.6 ps); trunk 26.4/36.8 to 18.9/18.9 ps; top 1443 hold buffers; top clock leaves +46.6% against the estimate; eight margins short; clock slew 152 ps at the hub
clean-1.3,13c8a7f,tracker_part,GDS,+25.4,0,+5.8,0,0,4371,clean make signoff --record: SIGNOFF PASS 28 checks; release run after hand-off run 8 SIGNOFF PASS with 8 of 8 faults
clean-1.3,13c8a7f,tracker,GDS,+8.7,0,+3.7,0,0,2679,clean make signoff --record (109 min exit 2): SIGNOFF FAIL on clocks (hub clock slew 172.7 ps at TT); trunk 22.7/23.7 ps; 1217 hold buffers; flat timing -0.1 ps; eight margins short; clock estimate and layer RC pass
synth-steering-1,6edc885,tracker_part,outline,,,,,,5244,steering weights first form: 30864 cells (release 1.3: 25757); outline grew to 94.608 x 124.2 um beyond the die area goal; the top's clock tree stage then failed detailed placement (DPL-0036 401 sites short)
synth-steering-2,4eb8dbc,tracker_part,synthesis,-68,,,,,4731,steering weights second form: 26617 cells; 54.0% start utilization in the frozen core of 86.832 x 115.02 um
steering-layout,4eb8dbc,tracker_part,GDS,+22.4,0,+7.4,0,0,4463,layouts of 4eb8dbc and make signoff --record at 1dcca15 (38 min exit 2): SIGNOFF PASS 28 checks; frozen outline 10428 um2 at 54.7% placed
steering-layout,4eb8dbc,tracker,GDS,+6.4,0,+4.0,0,0,2856,same run: SIGNOFF FAIL on clocks (hub clock slew 162.6 ps at TT); flat timing -13.4 ps (weights into u_part7); trunk 17.0/23.5 ps; 3262 hold buffers; layer RC partition M6 and clock trunk C miss; four margins short; hand-off run 9 passes
steering-clean,fcf7d3f,both,GDS,+6.4,0,+4.0,0,0,,clean make signoff in an empty build folder (55 min exit 2): DEFs byte-equal to the layouts of 4eb8dbc; record checks pass at both levels; partition SIGNOFF PASS 29 checks; top SIGNOFF FAIL on clocks alone
hub-fence,2475056,tracker_part,finish,+23.6,0,+7.4,0,0,,RTL of 4eb8dbc with det_gain held to a 30 ps minimum: det_gain[7] keeps one hold cell of three (setup +93.6 ps against +64.1 ps); view setup requirement on det_gain 38 to 43 ps easier at SS; sign-off slack, sdc and clocks pass
hub-fence,2475056,tracker,finish,+32.2,0,+3.5,0,0,,same build: hub fence lifted for the tree builder; clocks PASS (hub slew 31.4 ps at TT); flat timing weights +96.5 and read wrap +30.6 at SS and hold +0.9 at FF; 155 hold buffers; top M6 C and clock leaves miss until refitted; one margin short
steer-proj,87f1777,tracker_part,GDS,+19.5,0,+16.1,0,0,,steering by projections: make signoff --record at 87f1777 (exit 2 on own checks): SIGNOFF PASS 28 checks; 28682 cells at 56.7% start utilization in the frozen core
steer-proj,87f1777,tracker,GDS,+11.7,0,+1.8,0,0,,same run: SIGNOFF PASS 29 checks; 139 hold buffers; trunk 19.1/21.2 ps; flat timing -0.2 ps func SS; top trunk clock R -7.5%; seven stage margins short
refit-c,0b97eb6,both,finish,,,,,,,rebuild with the clock RC refitted on 87f1777's layouts and the margins of 02f386a: trunk pass 1 dropped on one M6 short of a wrap net against u_part7 (trunk 36.3/44.8 ps; 2547 hold buffers); partition placement setup shift 85.7 ps
refit-c2,8c71914,tracker,finish,+5.9,0,-22.8,0,0,,C with the trunk route retry: the short rerouted, trunk 18.2/20.3 ps, 1050 hold buffers; top shifts 111.9/83.5/51.1 ps setup measured for the margin table (stage-margin timing: hold -22.8 ps on one SE pin)
proj-clean,00a4aef,tracker_part,GDS,+15.9,0,+15.7,0,0,,clean make signoff --record (exit 2 on layer RC alone): SIGNOFF PASS 28 checks; 31.06 mW; margins with headroom all covered (placement setup 100.1 against 101)
proj-clean,00a4aef,tracker,GDS,+9.4,0,+0.1,0,0,,same run: SIGNOFF PASS 29 checks; 260.66 mW; flat timing SS +6.9 and FF hold +0.1 ps; clock RC within 1.3%; trunk 20.5/22.6 ps; 420 hold cells; hand-off run 10 within 2.18 ps, clk minimum period 918.6 ps; layer RC partition M6 and top M7 undecided
layer-refit,426598b,tracker,route,,,,,,,layer tables fitted over C2 and the clean build of 00a4aef: trunk stage stopped on DPL-0036 (clk_tap_part0 to BUFx24); not judged; reverted in 59f646d
layer-refit-e2,branch off dc12887,both,finish,+19.4,0,+16.1,0,0,,426598b's tables with a trunk stage that leaves out taps the placer cannot place: every layer RC passes; partition SIGNOFF PASS; flat timing FF hold -5.7 ps; top placement setup shift 165.3 against 127; stopped before the top's sign-off; not taken
common-line-f,58dc740,both,GDS,+35.1,0,+13.8,0,0,,steering in the frame of the common line: partition SIGNOFF PASS (28); top SIGNOFF PASS setup +38.3 hold +0.4 ps; flat FF hold -1.26 ps (scan_in[16]) and sample valid -0.86 ps; layer RC partition M6 +4.8% (SE 0.8) undecided; trunk stage retried without clk_tap_part0; not taken
eco-hold-trials,copies of 58dc740's build,tracker,finish,,,,,,,top ECO hold target 4/8/16 ps: flat FF hold -1.47/-0.86/+7.7 ps; 16 ps stopped 0.05 ps short by the ECO's own timing
common-line-g,8354bd8 (clean folder from 03ba94f),both,GDS,+37.7,0,+12.1,0,0,,main's layouts: partition SIGNOFF PASS setup +35.1 hold +13.8 ps 30.97 mW; top SIGNOFF PASS 29 checks 260.04 mW; flat SS setup +3.9 FF hold +7.9 ps; 860 hold cells at the top; trunk 20.1/19.5 ps; layer RC partition M6 +4.8% undecided; hand-off run 11 within 3.07 ps; clk minimum period 922.0 ps
layer-refit-h,branch off 8354bd8 then 8ecc602,both,GDS,+20.6,0,+16.3,0,0,,partition table refitted on G: partition layers within 0.8%; top M7 +3.5% (SE 1.3) undecided; flat SS setup -0.3 ps (weights); stopped during the top's sign-off; not taken
common-line-g2,11583cd,both,GDS,+37.7,0,+12.1,0,0,,clean rebuild of main's layouts: the figures of common-line-g (partition sign-off to the last digit, flat SS setup +3.9 FF hold +7.9 ps, partition M6 C +4.8% SE 0.8); on OpenRCX's extraction flat SS setup +23.4 FF hold +2.2 ps
layer-refit-h2,branch off 11583cd,both,GDS,,,,0,0,,partition table refitted on G2 (build H again): partition layers within 0.8%; top M7 +3.5% (SE 1.3) undecided; flat SS setup -0.3 ps (weights); not signed off; not taken
layer-fit-i,b121a96 (tables of 0531089),both,GDS,+25.7,0,+11.2,0,0,,tables fitted over G2 and H2: every signal layer within 5% (partition M6 -0.1% SE 0.7; top M7 -0.2% SE 1.7); partition SIGNOFF PASS setup +21.6 hold +15.8 ps 31.19 mW; top SIGNOFF PASS 261.79 mW; flat SS setup +29.4 (weights +66.9) FF hold +6.1 ps; top placement setup margin 127 against a shift of 139.9 ps; 758 hold cells; hand-off run 12 within 3.00 ps; clk minimum period 896.9 ps; main's layouts
margin-refit-k,branch off 0531089,both,GDS,-2.0,,+14.5,0,0,,margins written from G2 and I (top placement setup 155 ps): top ECO stopped 1.97 ps short of setup; flat SS setup -19.6 ps (weights); top cts and global route setup margins short (93/88 and 41/40 ps); top M6 C -5.0% (SE 0.3) and clock trunk R -5.2%; stopped before the top's sign-off; not taken
turnover-l,4ab517d (sign-off on 56b69ca),both,GDS,+7.4,0,+11.7,0,0,,steering turned over at the weighted tone: partition SIGNOFF PASS setup +21.4 hold +16.1 ps 31.23 mW 29463 cells; top SIGNOFF PASS 262.21 mW; every stage margin covers its shift (top placement setup 92.2 against 127 ps); flat SS setup +9.5 (read wrap) FF hold +5.8 ps; top M7 C -3.2% (SE 1.5) undecided; top trunk clock C -5.2% (SE 2.8); trunk stage 18.8/22.9 ps; 350 hold cells in the ECO; hand-off run 13 within 3.81 ps; main's layouts
layer-refit-m,branch off d126477 (77ec60a),both,GDS,,,,0,0,,top tables fitted to L's top: every signal layer within 5% (top M7 +2.0% SE 1.2); top ECO setup +5.44 hold +15.00 ps; flat SS setup -21.0 ps (weights); partition DEF byte-equal to L's; sign-off not run to the end; not taken
layer-fit-n,branch off 7c33782 (b1898cd),both,GDS,,,,0,0,,top tables fitted over L and M: every signal layer and clock estimate within 5% (top M7 +0.4% SE 1.5); every stage margin covers its shift (top placement setup 101.6 against 127 ps); top ECO setup +10.45 hold +15.02 ps; flat SS setup -0.3 ps (weights); stage margins' sign-off timing of the top hold -7.6 ps; partition SIGNOFF PASS; top sign-off stopped; not taken
