run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
base-1,uncommitted,3_place,-102.6,-25270.2,not timed,0.099,not routed,10439
abc_area-1,uncommitted,3_place,-185.2,-55896.6,not timed,0.099,not routed,10544
abc_750-1,uncommitted,3_place,-91.8,-35529.4,not timed,0.100,not routed,11160
ci-1,uncommitted,3_3_place_gp,-116.9,-24561.7,not timed,0.098,not routed,10790
place-2,uncommitted,3_place,-114.2,-30390.0,not timed,0.098,not routed,11171
ci-2,uncommitted,3_3_place_gp,-127.8,-40216.8,not timed,0.099,not routed,10796
ci-3,96d5ba5,3_3_place_gp,-33.2,-312.7,not timed,see record,not routed,10779
full-4,3d76e27,5_1_grt (detailed route stopped),0.8,0.0,10.0 (flow estimate with its 10 ps margin),0,34346 router markers after pass 1,12685
freeze-5,81084cd,3_place,20.2 (global placement; both corners),0.0,not timed,not routed,not routed,10855
freeze-5,81084cd,4_cts,1.1,not read,-33.7 (flow estimate; hold repair left misses),not routed,not routed,see record
run6,e75769a,3_place,-19.0 (global placement; both corners),-49.5,not timed,not routed,not routed,see record
run6,c78c598,4_cts,4.2,not read,2.2 (flow estimate with its 10 ps margin),not routed,not routed,12234
freeze-5,9bd4cd9,5_2_route (stopped in pass 2),-14.6 (global route; flow estimate),not read,10.0 (flow estimate with its 10 ps margin),0,24921 router markers after pass 1,see record
run6,c78c598,5_1_grt,0.0 (flow estimate after repair),0.0,10.0 (flow estimate with its 10 ps margin),0,not routed,see record
run6,1de84ed,5_2_route,not read,not read,not read,0,0 router markers after 6 passes,see record
run6,e524490,6_final (signoff run),setup met (extracted; both modes; SS TT FF),0.0,-5.5 (func FF; extracted),0,see runs/signoff_run6.rst,12369
run7,529e0f6,3_place,-19.0 (global placement; both corners; same placement as run 6),-49.5,not timed,not routed,not routed,see record
run7,529e0f6,4_cts,4.1,not read,7.4 (flow estimate with its 10 ps margin; 5865 hold buffers),not routed,not routed,see record
run7,529e0f6,5_1_grt,1.5 (flow estimate after repair),0.0,10.0 (flow estimate with its 10 ps margin; 748 more hold buffers),0,not routed,see record
run7,529e0f6,5_2_route,not read,not read,not read,0,0 router markers after 7 passes,see record
run7,bc64319,6_final (signoff run),1.6 (extracted; both modes; SS TT FF),0.0,-1.7 (func and shift FF; extracted; 3 endpoints),0,pass on 139 of 693 windows,11981
run7-eco,b96cdb1,5_4_eco (trial on a copy; not signed off),-0.02 (own extraction; SS),not read,7.9 (own extraction; FF),not read,0 router markers after 7 passes,not read
restitch-trial,515ce6f,4_1_cts (trial on run 7's placement; taken out of the flow),0.02 (flow estimate),0.0,8.74 (flow estimate; 1881 hold buffers against 5865),not routed,not routed,see record
trim-trial,22cf3a0,5_4_eco before its route (trial on a copy of run 7's routed database),15.0 (own extraction; SS),0.0,10.0 (own extraction; FF; 44 hold buffers),not read,not routed,see record
router-reread,c04f6be,5_2_route again on run 7's routed database (stopped in pass 0),not timed,not timed,not timed,0,2 markers at 40% of pass 0,see record
router-partial,c04f6be,5_2_route of 300 unrouted nets on run 7's routed database (stopped in pass 0),not timed,not timed,not timed,0,41 markers at 50% of pass 0,see record
run8,22cf3a0,4_1_cts,0.8 (flow estimate),0.0,9.9 (flow estimate; 5985 hold buffers),not routed,not routed,see record
run8,22cf3a0,5_1_grt,2.1 (flow estimate after repair),0.0,10.0 (flow estimate with its 10 ps margin; 532 more hold buffers),0,not routed,see record
run8,22cf3a0,5_2_route,not read,not read,not read,0,0 router markers after 7 passes,see record
run8,7777dab,5_4_eco (after its route),18.1 (own extraction; SS),0.0,5.6 (own extraction; FF),0,0 router markers after 7 passes,see record
run8,7777dab,6_final (make signoff),18.1 (extracted; both modes; SS TT FF),0.0,5.6 (func and shift FF; extracted),0,pass on 139 of 693 windows,12071
run9,cbf8cff,5_2_route,not read,not read,not read,0,0 router markers after 7 passes (pass 0: 20586 as in run 8),see record
run9,cbf8cff,5_4_eco (after its route),14.4 (own extraction; SS),0.0,5.6 (own extraction; FF; 223 hold buffers),0,0 router markers after 7 passes,see record
run9,cbf8cff,6_final (make signoff; SIGNOFF PASS),14.4 (extracted; both modes; SS TT FF),0.0,5.6 (func and shift FF; extracted),0,pass on 139 of 693 windows,12055
run9-release,2e2c073,6_final (signoff run --release on run 9's database),14.4 (extracted),0.0,5.6 (extracted),0,pass on 139 of 693 windows,12055
rtl-control,625d976,1_2_yosys (run 9's synthesized netlist; rtl check alone),not timed,not timed,not timed,not routed,not routed,see rtl_equivalence
rtl-trial,e695cf6,1_2_yosys (changed RTL; rtl check alone; every point proved),not timed,not timed,not timed,not routed,not routed,see rtl_equivalence
run10,e695cf6,5_1_grt (make signoff),0.6 (flow estimate; SS),0.0,10.0 (flow estimate; 706 hold buffers),0,not routed,see record
run10,e695cf6,5_2_route,not read,not read,not read,0,0 router markers after 7 passes (pass 0: 19822),see record
run10,e695cf6,5_4_eco (stopped: GRT-0116 at its incremental global route),-26.3 before repair (own extraction; SS),not read,-16.7 before repair (own extraction; FF),overflow,not routed,see record
run10b,d4c31f9 + 608e153's mend,5_4_eco (after its route; copy of run 10's routed database),11.0 (own extraction; SS),0.0,-11.9 (own extraction; FF; one scan input),0,0 router markers after 7 passes (pass 0: 20086),see record
run10b,d4c31f9 + 608e153's mend,6_final (signoff run: FAIL on slack; electrical; record),11.0 (extracted; both modes; SS),0.0,-7.6 (shift FF; one endpoint; func FF +2.2),0,pass on 139 of 693 windows,11982
run10c,6999b06 (ECO round; copy of run 10's routed database),5_4_eco (after its route),10.8 (own extraction; SS),0.0,2.9 (own extraction; FF),0,0 router markers after 7 passes (pass 0: 19864),see record
run10c,aa0d818 (sign-off),6_final (signoff run: PASS; own checks 6 of 6),10.8 (extracted; both modes; SS),0.0,2.9 (FF; both modes),0,pass on 139 of 693 windows,11983
run13,fa196a6 (clean make signoff; release 1.0),5_2_route,not read,not read,not read,0,0 router markers after 7 passes (pass 0: 19822),see record
run13,fa196a6 (clean make signoff; release 1.0),5_4_eco (after its route),10.8 (own extraction; SS),0.0,2.9 (own extraction; FF),0,0 router markers after 7 passes (pass 0: 19864),see record
run13,fa196a6 (clean make signoff; release 1.0),6_final (signoff run: PASS; own checks 6 of 6; release run: PASS),10.8 (extracted; both modes; SS),0.0,2.9 (FF; both modes),0,pass on 139 of 693 windows,11983
eco11-trial,dc9b291 (release 1.1 stages on run 10c's database),5_6_eco_1_1_route (held route of 7304 changed nets),not read,not read,not read,0,0 router markers after 8 passes (pass 0: 11180),see record
eco11-trial,dc9b291 (release 1.1 stages on run 10c's database),6_final (signoff run: FAIL on routing; drc; slack; clocks; electrical; goals; own checks 6 of 6),-577 (extracted; func; SS),-432600 (SS),-0.9 (FF),0,375 deck errors (corner and line spacing M2 to M5) and 803 routing-check misses,see record
eco16-trial,dff299d (release 1.1 stages on run 10c's database),5_5_eco_1_1 (layout stage; placement estimates),6.6 (own estimate; SS),0.0,10.0 (own estimate),not read,not routed,not read
eco16-trial,dff299d (release 1.1 stages on run 10c's database),5_6_eco_1_1_route (held route of 7582 nets),not read,not read,not read,0,0 router markers after 6 passes (pass 0: 11690); 2056 markers of the router's check in its own session (1058 between routed and held nets),see record
eco16-trial,dff299d (release 1.1 stages on run 10c's database),5_7_eco_1_1_post (extracted wires of the held route; before repair),-65.2 (own extraction; SS),not read,7.0 (own extraction),not read,33 slew or capacitance misses,see record
eco16-trial,b145a64 (release 1.1 stages on run 10c's database),5_6_eco_1_1_route (full route of every signal net),not read,not read,not read,0,0 router markers after 7 passes (pass 0: 22692),see record
eco16-trial,b145a64 (release 1.1 stages on run 10c's database),5_7_eco_1_1_post (extracted wires of the full route; before repair),-69.9 (own extraction; SS),not read,4.2 (own extraction),not read,26 slew or capacitance misses,see record
eco16-trial,6df3909 (release 1.1 stages on run 10c's database),5_7_eco_1_1_route (second full route after the repair on extracted wires),not read,not read,not read,0,0 router markers after 8 passes (pass 0: 22843),see record
eco16-trial,6df3909 (release 1.1 stages on run 10c's database),6_final (own checks 6 of 6; signoff run stopped after 15 min),not read,not read,not read,0,not read,not read
eco18-trial,0671d15 (release 1.1 stages on run 10c's database),5_5_eco_1_1 (layout stage; global-route estimates merged with the release's extraction; 3 rounds at 40 ps margin),31.5 (own estimate; SS),0.0,7.2 (own estimate; FF),not read,not routed,not read
eco18-trial,0671d15 (release 1.1 stages on run 10c's database),5_6_eco_1_1_route (full route of every signal net),not read,not read,not read,0,0 router markers after 7 passes (pass 0: 23126),see record
eco18-trial,0671d15 (release 1.1 stages on run 10c's database),5_7_eco_1_1_post (extracted wires of the full route; before repair),-11.4 (own extraction; SS),not read,1.6 (own extraction; FF),not read,0 slew or capacitance misses,see record
eco19-trial,e70117e (release 1.1 layout stage on run 10c's database),5_5_eco_1_1 (layout stage; 3 rounds at 60 ps margin),56.8 (own estimate; SS),0.0,7.2 (own estimate; FF),not read,not routed,not read
eco18-trial,0671d15 (release 1.1 stages on run 10c's database),5_7_eco_1_1_route (second full route after the repair on extracted wires),not read,not read,not read,0,0 router markers after 8 passes (pass 0: 22936),see record
eco18-trial,0671d15 (release 1.1 stages on run 10c's database),6_final (signoff run: FAIL on slack; electrical; own checks 6 of 6),-6.8 (extracted; func; SS),-21.6 (SS),3.0 (FF),0,drc pass on 139 of 693 windows,12076
eco19-trial,d264c63 (release 1.1 layout stage on run 10c's database),5_5_eco_1_1 (layout stage; 3 rounds at 60 ps margin),50.3 (own estimate; SS),0.0,7.2 (own estimate; FF),not read,not routed,not read
run14,b7f5188 (clean make eco-signoff; release 1.1),6_final of release 1.0 (rebuilt; same checksums as run 13),not read,not read,not read,0,0 router markers after 7 passes (pass 0: 19822),see record
run14,b7f5188 (clean make eco-signoff; release 1.1),5_5_eco_1_1 (layout stage; 3 rounds at 60 ps margin; same database as eco19-trial),50.3 (own estimate; SS),0.0,7.2 (own estimate; FF),not read,not routed,not read
run14,b7f5188 (clean make eco-signoff; release 1.1),5_6_eco_1_1_route (full route of every signal net),not read,not read,not read,0,0 router markers after 7 passes (pass 0: 22897),see record
run14,b7f5188 (clean make eco-signoff; release 1.1),5_7_eco_1_1_post (extracted wires of the full route; before repair),13.0 (own extraction; SS),not read,-0.4 (own extraction; FF),not read,0 slew or capacitance misses,see record
run14,b7f5188 (clean make eco-signoff; release 1.1),6_final (signoff run: FAIL on electrical; own checks 6 of 6),7.9 (extracted; both modes; SS),0.0,3.3 (FF; both modes),0,pass on 139 of 693 windows,12081
run15,e8bec97 (clean make signoff; release 2.0),5_1_grt (stopped: the RTL failed the four-state simulation's compile in CI),not read,not read,not read,not read,not routed,not read
run16,9cd54de (clean make signoff; release 2.0),3_place (stopped: a review found fault L5),not read,not read,not read,not read,not routed,not read
run17,124b286 (clean make signoff; release 2.0),5_1_grt,-11.3 (flow estimate; SS),-78.6,not read,0,not routed,not read
run17,124b286 (clean make signoff; release 2.0),5_2_route,-28.4 (own extraction; SS),not read,-0.04 (own extraction),0,0 router markers after 7 passes,not read
run17,124b286 (clean make signoff; release 2.0),6_final (signoff run: FAIL on gatesim slack electrical; own checks 6 of 6),-0.9 (extracted; SS),-1.8,3.1 (FF; both modes),0,pass,12101.5
run18,64c175f (clean make signoff; release 2.0),5_1_grt,+2.1 (flow estimate after repair; SS),0.0,+10.0 (flow estimate; hold margin),0,not routed,not read
run18,64c175f (clean make signoff; release 2.0),5_2_route,-28.4 (own extraction; SS),not read,-6.8 (own extraction; FF),0,0 router markers after 7 passes,not read
run18,64c175f (clean make signoff; release 2.0),6_final (signoff run: OPEN on electrical; release run FAIL on electrical; own checks 6 of 6),+8.6 (extracted; SS),0,3.3 (FF; both modes),0,pass,12102.5
run19,bb89fbe (clean make signoff; release 2.0),5_1_grt,+2.1 (flow estimate after repair; SS),0.0,+10.0 (flow estimate; hold margin),0,not routed,not read
run19,bb89fbe (clean make signoff; release 2.0),5_2_route,-28.4 (own extraction; SS),not read,-6.8 (own extraction; FF),0,0 router markers after 7 passes,not read
run19,3da26a0 (bb89fbe's layout; release 2.0),6_final (signoff run and release run: PASS; own checks 6 of 6),+6.5 (extracted; SS),0,2.7 (FF; both modes),0,pass,12159
