run,date,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,util_pct,note
001,2026-12-20,c3ace6d,3_4_place,0.125,0.000,-0.614,,,957747,53.12,first outline 2750 x 1830; ideal clocks; 9066 tie cells; 49436 counted cells
002,2026-12-20,c3ace6d + flow under test,4_3_repair,0.175,0.000,0.034,,,1013440,54.27,clock stage trial on the run 001 placement; SRAM subtrees; reg_clk delay chain; area +5.8% over placement
003,2026-12-20,c3ace6d + flow under test,5_1_groute,-0.658,-11.224,-0.468,0,,902294,51.76,first pass on 2750 x 1838; stopped at global route; clock tree 0.75 ns deeper than estimated
004,2026-12-20,ff2cca9 + flow under test,4_3_repair,0.149,0.000,0.046,,,,,trees and repair at slow and fast corners on run 003; SRAM clock lead 0.36 to 0.45 ns; routing not finished
005,2026-12-20,39a21a9,5_1_groute,-1.778,-31.737,-0.089,0,,,,global route before repair; stage stopped on EST-0104 after rebalancing the delay chains
006,2026-12-20,39a21a9 + antenna order,5_1_groute,-0.008,-0.008,0.050,0,,966016,53.07,antennas before the last repair; clock chains rebalanced on global route parasitics; SRAM lead 0.39 to 0.61 ns
007,2026-12-21,766e1dd grid; scripts of ee3cc02 from 6_final,6_final + whole sign-off,-1.915,-53.800,-0.108,0,0,966451,53.08,first routed GDS; sign-off timing at the slow corner with max RC; no ECO round; router markers 0; VDD drop 1.69%; see 007_first_routed_pass.rst
008,2026-12-21,001a04a,5_2_droute (stopped at iteration 61),-0.007,-0.007,0.050,0,6 to 36 (iterations 20 to 59),966326,53.07,grid with every rail's via stacks; antenna margin 30%; global-route figures; detailed route oscillating on Metal4 to TopMetal1; see 008_rail_stacks_route.rst
009,2026-12-21,69ab1a8,5_2_droute (4 router calls; ECO round stopped on STA-0124; no GDS),-1.164,-157.211,-0.228,0,23,969924,53.15,"committed flow from an empty folder; global route setup +0.002 and fast hold -0.086 (1); timing columns from the ECO round's extraction before repair, scaled per corner as sign-off scales it; every router marker in one window over the weight SRAM; see 009_route_hot_spot.rst"
010,2026-12-21,69ab1a8 netlist + scratch synthesis,rtl check only,,,,,,,,rtl check on three netlists: current 1115 of 6629 registers not matched; arrays mapped after proc and single-bit kept flip-flops pass the registers item; see 010_rtl_pairing_probe.rst
011,2026-12-21,b1041fb + Metal5 blockage (scratch),5_2_droute (stopped at iteration 10),0.002,0.000,-0.008,0,65 (iteration 10),969233,53.13,Metal5 signal blockage over the weight SRAM; global-route figures; 22 of 65 markers still in the window over the macro; blockage not taken into the flow; see 011_sram_metal5_blockage.rst
012,2026-12-21,6609a69 (scratch folders),3_4_place and a dry ECO round,-0.566,-22.582,,,,,51.8,weight SRAM mirrored (MX): 331 of 342 signal nets north of it with ties at the load pin; check-floorplan PASS; PDN offset -8 for the 64x64 grid; dry ECO round on run 009 ran clean to the router call; see 012_weight_sram_mirrored.rst
013,2026-12-21,4a7c7a2,sign-off (make signoff from an empty folder),-0.068,-0.068,-0.029,0,0,982860,53.41,"weight SRAM mirrored; detailed route with ECO round clean in 73 min; sign-off: 1 setup endpoint, 3 func hold, shift hold on the reset port, 16 slew and 23 capacitance pins, clock slew on 2 pins and port skew on 2 port registers; see 013_make_signoff.rst"
014,2026-12-21,b8cd8e8 (5_3_eco on run 013's 5_2_droute.odb),sign-off (cut in drc by a machine shutdown),-0.210,-2.677,-0.009,0,not run,984165,53.44,"new stage 5_3_eco: port tap, sink and net buffers, SRAM trims and shift-mode reset delay cells in three extracted rounds; clocks, LVS and every item before drc pass; slack and electrical open (6 slew and 15 capacitance pins on nets across SRAMs); see 014_routed_eco.rst"
015,2026-12-21,cbb5dae (to 5_2) and 56cbd6c,sign-off (make signoff from an empty folder),0.054,0.000,-0.007,0,0,983922,53.44,SIGNOFF FAIL: slack failed only on a pending setup row that matched nothing (setup +0.0535 ns); hold -0.007 ns on 1 endpoint; 9 slew and 15 capacitance pins on nets across SRAMs; DRC and LVS pass; own clock report fails on the estimate SRAM lead of 0.160 ns; see 015_make_signoff.rst
016,2026-12-22,5987578 (5_3) and 987d3a3 (sign-off) on run 015's 5_2_droute.odb,sign-off (make eco then make signoff),0.083,0.000,0.013,0,0,983349,53.42,"SIGNOFF OPEN: only electrical open (6 slew and 4 capacitance pins at the slow corner on seven nets across the weight SRAM); hold cells decided on the extraction, estimate SRAM clock moved up its tree (lead 0.362 ns), nets across the other SRAMs buffered at the driver; every own check passes; see 016_eco_closure.rst"
017,2026-12-22,083ff61 (5_3) and 2595ec1 (sign-off) on run 015's 5_2_droute.odb,sign-off (make eco then make signoff),0.063,0.000,0.035,0,0,983436,53.43,"SIGNOFF PASS, 29 items; nets across the weight SRAM take a larger driver or a driver buffer; no pending row; every own check passes; see 017_weight_sram_nets.rst"
018,2026-12-22,cba2b82,sign-off (make signoff from an empty folder),0.063,0.000,0.035,0,0,983436,53.43,"SIGNOFF PASS, 29 items, no pending row; every stage database and the final netlist equal those of runs 015 and 017; every own check passes; 2 h 20 min on this machine; see 018_clean_rebuild.rst"
019,2026-12-22,d811995 (5_3 scratch on the 5_2_droute.odb of runs 015 to 018),5_3_eco (scratch; 4 router threads),0.057,0.000,0.049,,0,983543,53.43,"CROSSING_KEEP_MACROS empty and CROSSING_CLOSED_MACROS naming the weight SRAM: the seven nets across it buffered at their drivers as in run 016, routed round the macro; no router marker, no slew or capacitance violation; timing from the stage's last extraction, area from its design area less the macros; not signed off; see 019_weight_sram_crossing.rst"
020,2026-12-22,d27efbe (flow) and b8e34ae (release sign-off),make signoff from an empty folder; sign-off --record then --release on that build,0.086,0.000,0.036,,0,983744,53.43,"flow rebuilt from empty in 1 h 32 min; ECO round 1 gave 41 nets above 90% of the antenna limit a diode, 0 after; 0 router markers; HANDOFF PASS; --release with --record refused by the sign-off; recording run SIGNOFF PASS 30 passed with every own check; release run SIGNOFF PASS 31 passed; antenna-deck and antenna-strict pass"
021,2026-12-22,b2305d4,make final from an empty folder (release 1.0 rebuilt); sign-off power alone,0.086,0.000,0.050,,0,983744,53.43,"release 1.0 rebuilt in 1 h 41 min with run 020's figures; peak-window power split by kind and unit (77.96 mW, clock tree 22.19, flip-flops 28.29); register activity of the workload; routed core_clk registers 2.653 to 4.127 ns; see 021_release10_analysis.rst"
022,2026-12-22,"fc79dfa to 04369ac (flow), d504b31 (hand-off views)","make final from an empty folder, four stops fixed; make signoff --record",0.069,0.000,-0.004,,0,989035,53.54,"release 1.1 with 14 clock gates, the new tree, 59,250 decaps and routed tree balance; registers 2.629 to 3.203 ns on the last extraction; sign-off fails hold by 0.0038 ns at the weight SRAM A_DIN[23] and capacitance by 0.12 fF at an FFT SRAM A_DOUT[49]; see 022_release11.rst"
023,2026-12-22,6b8bb2a,"make final on the release 1.0 RTL, stopped in the second routed ECO round",-0.208,-0.759,-0.178,,0,,,"new clock stage and decap on the release 1.0 RTL: spread 0.470 ns after repair (0.693), 249 buf_16 (487), 59,982 decaps, 0 router markers; balance chains at the placement cell delay overshot by 1 ns; figures of its first routed round; see 023_tree_decap_trial.rst"
024,2026-12-22,b2305d4 (database) with the release 1.1 hand-off scripts,7_handoff (views and their check only),,,,,,,,"release 1.0 database rebuilt in 1 h 41 min, its views equal to the committed ones; tightened hand-off check fails the release 1.0 models (slow setup -21.0 to +19.9 ps, hold up to +26.5 ps) and passes the new ones (-1.5 to +1.6 ps); sign-off not run; see 024_timing_models.rst"
025,2026-12-23,"92f00c8 (stage), 4a06fd3 (sign-off)","5_4_close on run 022's ECO database, make final, make signoff --record",0.064,0.000,0.051,,0,989554,53.55,"closing stage: 16 core_clk chains and 8 SRAM trims once, then 5 SRAM output buffers; register skew 0.574 to 0.463 ns, SRAM leads 0.399 to 0.497 ns; router left the core_clk trunk open in round 1, routed again; sign-off failed only on the two pending rows whose misses had closed (csv not committed); see 025_closing_stage.rst"
026,2026-12-23,"91e0e27 (stage), c9e3ff6 (record run), 9554d41 (release run)","5_4_close with a setup target on run 022's ECO database; make signoff --record, then --release at the commit holding the record",0.152,0.000,0.051,,0,989556,53.55,"one upsize took setup from +0.064 to +0.152 ns, 7 hold buffers hold to +0.051 ns; record run SIGNOFF PASS (30 passed) in 53.5 min; release run at 9554d41 SIGNOFF PASS (31 passed, record 22 of 22) in 28.9 min; power 61.29 mW; register skew 0.463 ns; strict antenna reading 230.9 at one SRAM gate; see 026_release11_signoff.rst"
027,2026-12-23,9554d41,"make route ROUTE_THREADS=8, then make final handoff-views, from an empty build folder",0.152,0.000,0.051,,0,989556,53.55,"release 1.1 rebuilt: every stage database, final database, netlist, DEF, abstract, models and SDC byte for byte those signed off in run 026; GDS equal by strmcmp (time stamps differ), SPEF equal but its date line; slack figures are run 026's; sign-off not run on it; see 027_release11_rebuild.rst"
028,2026-12-23,"45f48a0 to b9bde09 (stage), scratch build on run 027's closed database","5_5_metal, final and hand-off views on release 1.1's 5_4_close.odb; antenna decks; signoff --only drc,lvs,routing,antenna; base-layer check; trunk trace",0.152,0.000,0.051,,0,989556,53.55,"two jumpers on A_ADDR[7] of u_delay_line.u_branch1_ram: SRAM gate 230.95 to 85.46, buffer gate 151.75 to 7.65 in the strict reading; strict and kit readings pass; drc, lvs, routing, antenna pass; base layers and instances equal release 1.1; views byte for byte; first trial's Metal3 patch landed on Metal4 and was not used; core_clk trunk opened by the router's first detailed route of a session; slack figures are run 026's; see 028_metal_eco.rst"
029,2026-12-23,"600ef4f (make close), e0817d1 (record run), 560a589 (release run)","make close from an empty build folder with no variable, then make signoff --record, then --release at the commit holding the record",0.152,0.000,0.051,,0,989556,53.55,"release 1.2: every stage database to 5_4_close byte for byte run 027's at the pinned thread counts; metal-only stage as in run 028; record run SIGNOFF PASS (29 passed, lock not compared) in 51.3 min, signoff.csv unchanged; first release run failed on lock (tests/cases/README.rst edited), second at 560a589 SIGNOFF PASS (31 passed, record 22 of 22) in 22.8 min; strict and kit antenna readings pass; base layers equal release 1.1; see 029_release12.rst"
030,2026-12-23,"d6cf623 (make close), 46e07e6 (record run), 7247481 (release run)","make close from an empty build folder with no variable, then make signoff --record, then --release at the commit holding the record, locked limits beside the worktree",0.152,0.000,0.051,,0,989556,53.55,"release 1.3: every stage database to 5_4_close byte for byte run 029's; trunk check walks each trunk from its port and fails release 1.2 at the reg_clk root; root edit draws Metal2 0.40 um over 0.44 um from the reg_clk pin to its Via2, jumpers kept; record run SIGNOFF PASS (30 passed, lock compared) in 70.8 min, signoff.csv unchanged; strict and kit antenna readings pass; base layers equal; views equal handoff/; see 030_release13.rst"
031,2026-12-23,"455e9bd to 25e1a0b (stages), a35eb7f (record run)","make of each stage from an empty build folder on a new machine, then make signoff --record with the locked limits beside the checkout; no release run",0.129,0.000,0.034,,0,988665,53.53,"not released: stage databases to 5_1_groute byte for byte run 030's; trunk rule with two-cut vias and trunks taken up before each session's first route; trunk check passes on 5_2, 5_4 and final (10 two-cut vias, 2 single-cut on sg13g2_buf_2 inputs) and fails on 5_3 (6 markers, 1.68 um default-width piece); SRAM-pin diodes from the pins' ANTENNAMAXAREACAR; record run SIGNOFF PASS (30 passed, lock compared) in about 51 min; CLOCK_REPORT fails (SRAM lead 0.507 ns); strict antenna 209.2 at two SRAM gates; base changed (241049 instances); see 031_release14.rst"
032,2026-12-24,"d12f533 (5_3 and 5_4 on run 031's 5_2), efbefc5 (5_4_taper), e36f48f (record run), d70585c (release run)","make final on run 031's build, then make signoff --record, then --release at the commit holding the record, locked limits beside the checkout",0.178,0.000,0.043,,0,989229,53.55,"release 1.4, a base release: stage databases to 5_2_droute byte for byte run 031's; trunk pin rule in every ECO and closing round; diode plans judge each gate, not its net (A_DIN[3] now 12.4); SRAM leads read again each closing round (0.394 to 0.476 ns); setup repaired to 0.17 ns; 5_3 and 5_4 fail the trunk check on a router taper of 1.26 um, which stage 5_4_taper widens; trunk check passes on 5_2, 5_4_taper and final (11 two-cut vias, 2 single-cut pin exceptions); strict and kit antenna readings pass; record run SIGNOFF PASS (30 passed, lock compared); hold +0.043 ns below release 1.3's; see 032_release14.rst"
033,2026-12-24,"fc755c9 (make final from an empty folder), f58beef (taper, final and hand-off again), 7bf9271 (record run)","make final from an empty build folder on a new machine, then signoff run --record with the locked limits beside the checkout; no release run",0.164,0.000,0.071,0,0,1017407,54.13,"estimator derotates by the signed frequency index with a second rotator, estimator cycles and latencies unchanged; detailed routing at 12 threads (3,968 s); taper stage mended for an L corner, trunk check passes on 5_3, 5_4, 5_4_taper and final (13 two-cut vias, 2 pin exceptions) and fails on 5_2; record run SIGNOFF FAIL on electrical (u_adapt_engine.weight_new[14] 393.8 fF and stage_valid[3] 344.7 fF across the weight SRAM); utilization 54.13% and core_clk skew 0.535 ns missed; not released; see 033_release15.rst"
034,2026-12-25,"68110c7 (5_4_close and later stages on run 033's 5_3_eco), e5ce569 (record run), ce2efaf (release run)","make final on a copy of run 033's build folder, then make signoff --record, then --release at the commit holding the record, locked limits beside the checkout",0.130,0.000,0.070,0,0,1007928,53.93,"release 1.5: closing stage with repeaters beside the weight SRAM's open end for two scan-flop nets (393.8 and 344.7 fF in run 033, none over now), a second balance round lifting only subtrees over 0.48 ns below the latest register (skew 0.464 ns), 593 hold cells taken out in round 1 (2,145 to 1,553 delay cells, utilization 53.93%), hold test in ns; two tries stopped (EST-0104 in the repair, router crash in pin access after cells came out between routes); record run SIGNOFF PASS (30 passed, lock compared); see 034_release15_closing.rst"
