run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,notes
r01,2026-12-24,uncommitted,place,-11.278,-2255.045,-0.455,1.134 (placer estimate),not run,364219,46.2,stand-in top for the flow; pad nets and grid pad connections decided
r02,2026-12-24,uncommitted,place,-4.502,-2946.964,-0.601,1.115 (placer estimate),not run,650266,53.1,first RTL; 36746 cells after synthesis; long settings paths sent back to the RTL
r03,2026-12-24,uncommitted,place,-4.122,-325.656,-0.611,1.113 (placer estimate),not run,659716,53.3,early sign-off passes; flow check made to accept set_max_delay resets and idle registers
r04,2026-12-24,uncommitted,check,,,,,,,,flow and floorplan checks fail on spoiled database and settings
r05,2026-12-24,uncommitted,place,-0.415,-13.589,-0.608,1.105 (placer estimate),not run,685103,53.0,RTL copy 01:24; 35312 cells after synthesis; within the -0.43 ns goal
r06,2026-12-24,uncommitted,place,-2.295,-18.477,-0.546,1.457 (placer estimate),not run,721298,53.9,loop held to the bank column gap by a region; region dropped
r07,2026-12-24,uncommitted,place,-0.488,-0.550,-0.597,1.097 (placer estimate),not run,684883,53.0,current flow; clk_core +0.159 ns; worst is lo_data against ideal lo_clk
r08,2026-12-24,uncommitted,ci,,,,,,,,bash .ci/run on a clean copy: 5 min 19 s with 8 threads; flow and checks pass; bench and model fail
r09,2026-12-24,84109dc RTL,cts,-2.298,-34.862,-4.172,,not run,766138,,chains 16 x 376-377 with 16 lockups; SRAM lead 0.94 ns worst 1.50 mean; 234 hold buffers 0.51%; worst are the output link ports
r10,2026-12-24,84109dc RTL,route,-2.270,-183.040,-4.163,0 (global route),0 router markers,769001,,global-route parasitics; clk_core -1.95 ns; 44 antenna nets after detailed route; full sign-off run
r11,2026-12-24,566f6f5 RTL,place,-0.703,-1.215,-0.599,1.107 (placer estimate),not run,762141,52.9,current RTL placed; clk_core +0.087 ns; 40012 cells after synthesis
r12,2026-12-24,0b147d9,shift_hold,-0.320,,0.050,,not run,,,test trees aligned; shift hold met at both corners one corner a session (50 buffers) where two corners in one session inserted 1203; output link round trips short
r13,2026-12-24,b84b11d flow / 566f6f5 RTL,signoff,-4.736,-309,-0.682,0 (global route),4 drc markers,866773,55.3,full sign-off; func setup on loop nets detoured by the incremental route; shift hold -0.68 slow; VDD IR 1.76%; one pad-bar short; shift IR worst group 1.48%
r14,2026-12-24,b3f3eef flow / 566f6f5 RTL,grt,-2.134,-30.425,-2.842 (two-corner stage report),0 (global route),not run,875508,,second repair round after the incremental route: worst setup at global route -2.13 ns against -3.47 in r13; pad bars of vss_north0 and vss_west0 left out by the new clearance check; stopped in detailed routing at the session's end
r15,2026-12-24,flow of 3467d19 with CELL_GROWTH 1.39,grt,0.050,0.000,-0.100,0 (global route),not run,873155,,bank columns 200 um apart: worst setup at global route +0.05 ns (flow session) against -2.14 in r14; north-south wires at mid-array 278 in the gap and 120 east of the array against 206 and 452; stopped at global route
r16,2026-12-24,3467d19 flow / 566f6f5 RTL (make signoff from a clean checkout),signoff,-2.088,-119.7,-0.542 (shift slow),0 (global route),5 TM2.b markers,869954,53.1,func setup: lo_ready boundary sample -2.09 and clk_core loop -1.00 ns (flow estimate +0.08 at global route); VDD IR 1.05% and shift IR 1.00% worst group pass; no power-grid short; own scripts pass
r17,2026-12-24,58119a8 flow / 566f6f5 RTL,route,-1.840 (own extraction),,0.040 (own extraction),0 (global route),0 router violations,870417,,APB registers in one scan group; flow met +0.25 ns at global route and read -1.84 ns on its own extraction; global-route estimates 0.63 to 0.74 of extracted capacitance on nets over 150 fF; first ECO round to -0.85 ns after rerouting
r18,2026-12-24,9c36b57 flow / 566f6f5 RTL (make signoff from a clean checkout),signoff,-0.531,-10.08,0.072,0 (global route),0,872022,54.0,one ECO round on the routed database's extraction; hold met in every mode; DRC and LVS clean; antenna clean; clock slew 183.6 ps at 1 pin; own scripts pass
r18b,2026-12-24,0a9d3c4 flow / 566f6f5 RTL (r18's build from the ECO on),signoff,-0.160,-0.715,0.070,0 (global route),0,873860,54.1,ECO with the changed nets' capacitance raised by 1.5: func setup -0.16 ns at 10 endpoints; shift setup +0.41 ns; DRC and LVS clean; clock slew 181.9 ps at 1 pin
r18c,2026-12-24,r18b's ECO database with the ECO of b569911's predecessors (trial rounds by hand),eco,0.070 (own extraction),,0.060 (own extraction),,not run,,,repeated ECO rounds: RSZ-0074 traced to global routes missing pins of cells sized in the round before; round 2 -0.45 ns; round 3 with core group balance +0.15 ns; round 4 with RAM pin buffers and 40% margins +0.07 ns and no slew or load miss
r19,2026-12-24,cbbfb23 flow to route (clean clone) / a3f6e67 ECO,signoff (stopped after DRC),-0.016,-0.023,-0.143 (shift slow),0 (global route),0,886373,,fitted layer RC at global route: +0.08 ns there and +0.11 on the route's own extraction (r18b -0.99); two ECO rounds -0.016 ns; shift hold and two fanout loads missed; link_ready_reg clock 151 ps
r19c,2026-12-25,b569911 flow on r19's build (third ECO round and two shift-hold rounds),signoff,0.175,0.000,0.056,0 (global route),0,888310,54.4,every sign-off check passes but record (figures of r18b) and the tool: row; IR 1.06% functional and 0.90% worst shift group; clock slew 115 ps; own scripts and layout probe pass
r19d,2026-12-25,fbc1553 (signoff run on r19c's build),signoff,0.175,0.000,0.056,0 (global route),0,888310,54.4,SIGNOFF OPEN: 28 checks passed; open only routing's top_layer under its tool: row; record renewed from r19c
r20,2026-12-25,f1d1699 (make signoff from a clean checkout),signoff,0.175,0.000,0.056,0 (global route),0,888310,54.4,SIGNOFF OPEN: 28 checks passed and only routing's top_layer open under its tool: row; own scripts and layout probe pass; every figure as r19c; 2 h 54 min at 8 threads
r21,2026-12-25,e069ba3 (signoff run --release on r20's build),signoff (release),0.175,0.000,0.056,0 (global route),0,888310,54.4,SIGNOFF FAIL: 29 checks passed (lock included); routing's top_layer fails since a release takes no pending row; doc/results.rst generated from it
r22,2026-12-25,8dc2434 (work tree; make mirror on r20's build of A),signoff (revision B),0.175,0.000,0.056,0 (global route),0,889014,54.4,first ECO of revision B: 32 cells and 78 nets edited; SIGNOFF FAIL with 26 passed: fanout over 8 on leaves and enables the new flops loaded; filler exception matched nothing; no tool: row or record row for overfall-mirror; nets_rerouted 117 over its first goal
r22b,2026-12-25,ae9d312 (make mirror in build/mirror2 on r20's build of A),mirror stages (revision B),0.175,0.000,0.052 (flow report),n/a,not run,889071,54.4,new flops on a leaf with room under the same parent; repair on the nets the new cells load with the test ports freed; electrical 37 of 37 and frozen pass; 43 cells added and 133 nets rerouted within B's goals
r23,2026-12-25,ae9d312 (make signoff from a clean checkout; A's stages up to date from r20),signoff (A and B),0.175,0.000,0.056,0 (global route),0,889085,54.4,SIGNOFF OPEN for both: A 28 and B 29 checks passed; only routing's top_layer open under each tool: row; own scripts and probes pass on both; B frozen 5 of 5 with 43 cells added and 133 nets rerouted; 1 h 50 min at 8 threads; figures recorded
r24,2026-12-25,ae9d312 (signoff run --release on r23's build of B),signoff (release B),0.175,0.000,0.056,0 (global route),0,889085,54.4,SIGNOFF FAIL: 30 checks passed (lock and record included); routing's top_layer fails since a release takes no pending row
r25,2026-12-25,277b6d2 to fa69024 (make spare and make metal on r23's build of A and B),spare and metal stages (revisions C and C1),0.173,0.000,0.051,0 (tie nets only),0,904239,54.8,48 islands of 21 cells (1008 cells; 15154 um2; utilization 54.43% to 54.77%); C1's trial edit on C used 16 spares of four islands; routed 47 nets; every mode and corner passed the report stage with no cell added; development sign-off of C: frozen 9 of 9; goals first missed (912 cells and 549 nets counted)
r26,2026-12-25,84f4c94 (make signoff from a clean checkout; all stages up to date),signoff (A; B; C and C1 side by side),n/a,n/a,n/a,n/a,n/a,n/a,n/a,stopped: B's sign-off killed by the out-of-memory killer with four sign-offs and a CI trial on the machine; 82 checks completed with no failure; make signoff now runs two at a time
r28,2026-12-25,395227d (signoff run --release on the working build of C1),signoff (release C1),0.173,0.000,0.055,0 (global route),0,904239,54.8,SIGNOFF FAIL: 28 checks passed; routing's top_layer (no pending row in a release); goals cells_removed 2 (two tie cells left with no connection by the edit); record had no C1 row yet
r27,2026-12-25,395227d (make signoff from a clean checkout; all stages up to date),signoff (A with B; C with C1),0.173,0.000,0.055,0 (global route),0,904239,54.8,SIGNOFF OPEN for A (28 passed); B (29) and C (29) with only the tool: rows; C1 SIGNOFF FAIL (28 passed) on goals cells_removed 2; own scripts and IR table pass on all four; C frozen 9 of 9 with 912 cells added and 549 nets rerouted; 2 h 10 min at 16 threads
r29,2026-12-25,16d7f9a (make metal and make signoff-c1 from a clean checkout; stages up to date after the tie fix),signoff (C1),0.173,0.000,0.055,0 (global route),0,904239,54.8,SIGNOFF OPEN (29 passed) with only the tool: row; frozen 6 of 6 with base_layers; goals 0 cells added; removed; moved and resized and 64 nets rerouted (at most 94); IR table and own scripts pass; 62 min at 16 threads
r30,2026-12-26,cf516cf (make signoff from a clean checkout; all stages up to date),signoff (A with B; C with C1),0.173,0.000,0.055,0 (global route),0,904239,54.8,SIGNOFF OPEN for A (28 passed); B (29); C (29) and C1 (29) with only the tool: rows; frozen B 5 of 5; C 9 of 9; C1 6 of 6 with base_layers; goals C 912 cells and 549 nets; C1 0 cells and 64 nets; own scripts and IR table pass on all four; every figure equal to r27's and r29's; 2 h 10 min at 16 threads
r31,2026-12-26,cf516cf (signoff run --release on r30's build of C1),signoff (release C1),0.173,0.000,0.055,0 (global route),0,904239,54.8,SIGNOFF FAIL: 30 checks passed; only routing's top_layer fails (a release takes no pending row); goals (0 cells; 64 nets) and record pass; 27 min
r32,2026-12-26,b9fc784 with the new bench (bench checks on r30's netlists),bench (mutants; gatesim),n/a,n/a,n/a,n/a,n/a,n/a,n/a,new checks in the main bench's twelve runs; seed-2 draw on C1 from 23 of 30 and 13 of 20 to 28 of 30 and 14 of 20; gatesim 24 of 24 on A; B; C and C1; default draw on A 29 of 30 and 19 of 20; full sign-off not run with the new bench
r33,2026-12-26,77254f5 (RTL of revision D; make gds from an empty build folder) then 31fee10 (eco_fix),gds,0.144,0.000,0.074,0 (global route),0,888579,54.4,revision D laid out from its RTL; three functional ECO rounds left ready_held at -0.654 ns behind sg13g2_nand3_1 gates on 290 um wires; the new eco_fix stage (29 buffers at slow drivers) gives +0.144 ns; six eco_fix tries recorded; about 1 h 36 min at 12 threads
r34,2026-12-26,31fee10 (make signoff on r33's build),signoff,0.144,0.000,0.080,0 (global route),0,888579,54.4,SIGNOFF FAIL (27 passed): clocks port_skew li_clk 0.631 ns at a receive FIFO flop that heads a scan chain; routing's top_layer under its tool: row; shift IR table passes (whole 0.419%; worst group 3 0.833%); own scripts pass; about 1 h 10 min at 14 threads
r35,2026-12-26,4399774 (signoff run on r33's build after the li_clk offset list fix),signoff,0.144,0.000,0.080,0 (global route),0,888579,54.4,SIGNOFF OPEN (28 passed) with only the tool: row; clocks 44 of 44; functional IR 1.227%; 87.0 mW; 40 min at 12 threads
r36,2026-12-26,f977da3 (signoff run --only mutants --seed 2 on D's RTL),mutants,n/a,n/a,n/a,n/a,n/a,n/a,n/a,seed-2 draw on revision D: 93.3% over all modules and 70.0% in control (bars 85 and 70); survivors 7; 21; 92; 95; 99; 103; 108 and 109 (input_open inverted; redundant with input_busy in every traced case); 454 s at 4 threads
r37,2026-12-27,b618612 (make gds from an empty build folder; pads grid lays no TopVia2 inside pads or bond pads),gds,0.144,0.000,0.074,0 (global route),0,888579,54.4,15 TopVia2 arrays removed inside supply pads and bond pads (10 VDD; 5 VSS); every stage figure as r33; route and eco slower beside kit DRC trials; about 2 h 10 min at 12 threads from pdn
r38,2026-12-27,3fa5a8c (make signoff on r37's build; own scripts with 5ae0b1e's kit_drc.py),signoff,0.144,0.000,0.080,0 (global route),0,888579,54.4,SIGNOFF OPEN (29 passed) with only the tool: row; DRC main deck only; LVS 27 of 27; functional IR 1.230%; shift 0.421% whole and 0.834% group 3; scan sim; xcheck; layout and pin list checks and probes pass; kit DRC over the RAMs not ended at landing
r39,2026-12-27,50cd22e (signoff run --only drc with the kit's extra rules on r37's GDS),drc,n/a,n/a,n/a,n/a,0,n/a,n/a,drc 3 of 3 items with sg13g2_maximal.drc in 4473 s at -j 4
r40,2026-12-27,5ae0b1e (flow/kit_drc.py around the pad ring on r37's GDS),kit-drc,n/a,n/a,n/a,n/a,0,n/a,n/a,kit_drc PASS: 0 counted markers around 473 pads; bond pads; corners and fillers; 15364 markers of the kit's cells alone and 7034 at the cut's edge listed; 9 min at 12 deck runs; probe passes on r37's GDS
