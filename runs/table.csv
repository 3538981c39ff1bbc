run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
eq_engine-synth-1,2026-12-20,none,eq_engine,synth,,,,,,5164,38934,first synthesis of the RTL; 5378 flops; 53 clock gates; SLVT 19.6%; outline derived from this area
eq_engine-place-1a,2026-12-20,none,eq_engine,3_place,-0.0845,-4.067,-0.0026,,,5634,39385,no setup repair before the tree; all misses on SRAM wd_in (read-modify-write)
eq_engine-place-1,2026-12-20,none,eq_engine,3_place,-0.0015,-0.0038,-0.0025,,,5635,39386,setup repair after detailed placement; SLVT 13.9%; 4 chains of 1344-1345; floorplan check and signoff --early pass
eq_engine-synth-2,2026-12-20,none,eq_engine,synth,,,,,,4770,36611,revised RTL; 5065 flops; 52 clock gates; SLVT 20.9%; outline recomputed
eq_engine-place-2,2026-12-20,none,eq_engine,3_place,0.0024,0,-0.0025,,,5140,36177,revised RTL; die 57.78 x 218.16; SLVT 13.9%; worst paths acc_rd_data outputs; floorplan check passes
eq_engine-synth-3,2026-12-20,none,eq_engine,synth,,,,,,4952,38105,third RTL revision; 5063 flops; 52 clock gates; SLVT 29.8% after synthesis; outline kept (56.0%)
eq_engine-place-3,2026-12-20,none,eq_engine,3_place,0.0025,0,-0.0024,,,5265,37274,make engine-place from clean synthesis; SLVT 23.0%; worst paths u_mbist.failed and SRAM wd_in; floorplan check passes
eq_engine-place-3b,2026-12-20,none,eq_engine,3_place,0.0048,0,-0.0025,,,5328,37906,same RTL with SLVT barred in synthesis; SLVT 0 after placement; adopted
eq_engine-synth-4,2026-12-20,none,eq_engine,synth,,,,,,4381,32664,FFE_TAPS 4; 4981 flops; SLVT barred in synthesis
eq_engine-place-4,2026-12-20,none,eq_engine,3_place,0.0014,0,-0.0023,,,4755,32415,FFE_TAPS 4 on the 4770 um2 outline; floorplan check fails at 49.5%; outline resized to 4381 um2 and not yet rerun
leshan_eq-place-A,2026-12-20,none,leshan_eq,3_place,-0.0221,-0.0352,-0.0092,,,1970,14859,stand-in engine 54.00 x 192.78; spine 36.7 um; worst spine cut 1350 over a capacity of 974 (floorplan check fails)
leshan_eq-place-B,2026-12-20,none,leshan_eq,3_place,0.0732,0,-0.0073,,,2036,14886,spine sized for 1400 wires (56.4 um); scan_en at the centre; worst cut 1425 of 1497
leshan_eq-place-C,2026-12-20,none,leshan_eq,3_place,,,,2224,,2057,15061,engine 57.78 x 218.16; channels 11.8 um; worst cut 1441 over 1439; global-route probe overflow at the outer engines' side pins
leshan_eq-place-D,2026-12-20,none,leshan_eq,3_5_place_dp,,,,,,,,end channels added; detailed placement failed (DPL-0033) on end caps in 3.9 um row stubs; row halo raised to 12 um
leshan_eq-place-F,2026-12-20,none,leshan_eq,3_place,0.0409,0,-0.0020,,,2261,14707,engine LEF from its placed database with budget Liberty; scan chains 32-36 stitched; worst cut 1469 of 1542; floorplan check passes
eq_engine-floorplan-5,2026-12-20,none,eq_engine,2_floorplan,,,,,,4344,32406,latest RTL on the resized outline (56.16 x 211.41); 53.5%; placement not rerun
eq_engine-place-5,2026-12-20,none,eq_engine,3_place,0.0001,0,-0.0023,,,4731,32277,current RTL on the resized outline; same database as before; floorplan check passes; early sign-off PARTIAL (lock placement exceptions constrained sdc pass)
eq_engine-cts-1a,2026-12-20,none,eq_engine,4_cts,,,,,,,,SRAM clocks on the nearest free leaf (82.5 um) and 100 ps late; 4248 hold endpoints; legalization failed (DPL-0036)
eq_engine-cts-1b,2026-12-20,none,eq_engine,4_cts,-0.1277,-1.9921,0.0029,,,,,HB delay cells freed for hold; HB4xp67 takes 224 ps at slow on the port paths; dropped
eq_engine-cts-1c,2026-12-20,none,eq_engine,4_cts,-0.1429,-0.4879,-0.0174,,,5364,39580,SRAMs on their own buffers; legalization moved cells up to 75 um; scan_en hold 17 ps short
eq_engine-cts-1,2026-12-20,none,eq_engine,4_cts,0.0001,0,0.0047,,,5376,39650,47 buffers after early clock gates; hold met with its 15 ps margin (slow +0.0268); 6338 hold buffers; SLVT 198
eq_engine-route-1a,2026-12-20,none,eq_engine,5_1_grt,,,,13673,,,,on cts-1c with the stock layer adjustment 0.25; overflow in the south-west corner; stopped after 15 rounds
eq_engine-route-1b,2026-12-20,none,eq_engine,5_1_grt,,,,5497,,,,on cts-1c with adjustment 0.10; stopped after 10 rounds
eq_engine-route-1c,2026-12-20,none,eq_engine,5_1_grt,,,,7817,,,,on cts-1 with adjustment 0.10; stopped after 5 rounds
eq_engine-route-1d,2026-12-20,none,eq_engine,5_1_grt,,,,7505,,,,on cts-1 with adjustment 0.10 and overflow allowed; 7505 to 7980 through 60 rounds; NDR dropped one clock net at a time (GRT-0273); stopped
ci-rehearsal-1,2026-12-20,ee9a1a7,eq_engine,3_place,0.0006,0,,,,4344,32277,make ci from a clean clone; setup repair took WNS from -9.7 ps to +0.6 ps by 7 Vt swaps; floorplan check passes (53.5%; chains 1245-1246); early sign-off partial with sdc constrained exceptions placement passing
ci-rehearsal-1,2026-12-20,ee9a1a7,leshan_eq,3_3_place_gp,,,,,,,,global placement diverged (GPL-0305) after about 9000 iterations with overflow stuck near 0.12; CI failed there
eq_engine-place-5s,2026-12-20,none,eq_engine,3_5_place_dp,,,,,,,,trial: partial blockage of 50% over the south-west 22 x 22 um; detailed placement failed (DPL-0036 on 6 cells); not kept
leshan_eq-gpl-a,2026-12-20,ee9a1a7,leshan_eq,3_place,,,,,,2192,,the ci-rehearsal-1 floorplan placed again with GPL_ROUTABILITY_DRIVEN 0: global placement finished at iteration 371 with overflow 0.099; adopted
leshan_eq-gpl-b,2026-12-20,ee9a1a7,leshan_eq,3_3_place_gp,,,,,,,,the same with PLACE_DENSITY 0.65 and routability on: overflow still 0.55 at iteration 750; stopped
leshan_eq-early-1,2026-12-20,none,leshan_eq,2_floorplan,,,,,,,,stand-in engine views from its 4_cts.odb (56.16 x 211.41); die 538.70 x 269.35; core equal to the die left the bottom VSS rail without vias (PDN-0195; PSM-0069 on VSS); stopped; rows now start one row up
leshan_eq-early-2,2026-12-20,none,leshan_eq,4_cts,0.0014,0,0.0146,,,,,engines and 9 clock gates on the macro tree balanced by the view's max tree delay; engine registers 20-63 ps before the top's at slow; before repair -0.305 setup and -0.0785 hold; 2237 hold buffers; hold is the fast corner's
leshan_eq-early-2,2026-12-20,none,leshan_eq,5_1_grt,-0.0045,-0.0089,0.0150,0,,,,no overflow with the stock adjustment 0.25 (M4 23.2% M6 23.9%); two scan_en endpoints left at 1 ns; 32 more hold buffers
leshan_eq-early-2,2026-12-20,none,leshan_eq,5_2_route,,,,,10184,,,detailed route to M7; 10184 violations after the first iteration (35 min; 1713 eolKeepOut and 981 shorts on M2); still running
ci-rehearsal-2,2026-12-20,5a4f6d9,eq_engine,3_place,0.0001,0,,,,4344,32277,"make ci from a clean clone passed in 43 minutes (exit 0); function and mutants at both levels, engine floorplan check, early sign-off partial at both levels"
ci-rehearsal-2,2026-12-20,5a4f6d9,leshan_eq,3_place,0.1216,0,-0.0016,,,1995,15870,global placement finished at iteration 371 without routability inflation; views of the placed engine; floorplan check passes (2.0000:1; worst spine cut 1495 of 1533); hold before the tree
eq_engine-route-2,2026-12-20,5a4f6d9+runs/eq_engine-route-2.patch,eq_engine,4_cts,0.0068,0,0.0041,,,,36182,tap pins up the west edge (y 24-29.5 um); broadcast pins from x 4 um; 20 ps minimum input delay; hold margin 6 ps; soft 70% screen over the south-west corner; 2806 hold buffers against 6338
eq_engine-route-2,2026-12-20,5a4f6d9+runs/eq_engine-route-2.patch,eq_engine,5_1_grt,-0.0189,-0.523,0.0055,0,,,36387,global routing converged with no overflow after 3 extra rounds; the setup misses are scan_en to the tap bank's SE pins (timed only in the flow); with scan_en held at 0 WNS +3.7 ps on SRAM wd_in
eq_engine-route-3,2026-12-20,b558984,eq_engine,3_place,0.0176,0,,,,,32325,route-2 change set in the flow; clean build; chains 1245-1246; ideal clocks
eq_engine-route-3,2026-12-20,b558984,eq_engine,4_cts,0.0030,0,0.0047,,,,36128,2762 hold buffers with the 6 ps margin; 35 buffers after early clock gates
eq_engine-route-3,2026-12-20,b558984,eq_engine,5_1_grt,0.0013,0,,0,,,36408,no overflow from the start (M3 60.1%); 276 more hold buffers
eq_engine-route-3,2026-12-20,b558984,eq_engine,5_2_route,-0.0486,-0.3507,-0.0008,,1,,36408,64 iterations in 61 min on 8 threads (14283 2502 2127 68 9 ... 1); the last marker is M4 spacing at u_ram0 rd_out[0] against u_ram1 (SRAMs stacked flush); slack from the extracted database
eq_engine-eco-1a,2026-12-20,none,eq_engine,5_4_eco,,,,,,,,resizer ECO with hold buffers and incremental routing; 557906 markers at 30% of the first detailed-routing iteration; stopped
eq_engine-eco-1b,2026-12-20,none,eq_engine,5_4_eco,0.0007,0,,,,,,threshold-voltage swaps; extraction in the same session dropped the router's 63458 min-area patches; signoff failed routing (13678 min-area and 4396 corner-spacing markers) drc and lvs (4 wire ends)
eq_engine-eco-1,2026-12-20,16f9cf3,eq_engine,5_4_eco,0.0007,0,0.0003,,1,5142,36408,23 threshold-voltage swaps (20 setup 2 slew 1 hold) on the extracted routed database; extraction in a session of its own; patches kept
eq_engine-signoff-1,2026-12-20,16f9cf3,eq_engine,signoff,0.000709,0,0.000273,,1,5142,36408,whole signoff run with --record: FAIL on routing only (1 marker); drc 0; lvs pass; IR 0.30%; power 23.2 mW
power-virus-1,2026-12-20,16f9cf3,eq_engine,power,,,,,,,,virus 17.55 mW against workload 14.71 mW of standard-cell power (1.193) on the routed engine with extracted parasitics; trials with random samples 1.012 and alternating signs 1.191 not kept
ci-rehearsal-3,2026-12-20,16f9cf3,leshan_eq,3_place,,,,,,,,make ci from a clean clone with an empty HOME passed in 24 minutes (exit 0); worst spine cut 1489 of 1533
leshan_eq-route-2,2026-12-20,16f9cf3,leshan_eq,1_synth,,,,,,,11017,top on the routed engine's views; synthesis
leshan_eq-route-2a,2026-12-20,16f9cf3,leshan_eq,4_cts,,,,,,,,hold margin 15 ps: repair stopped with RSZ-0060 after 3330 hold buffers with hold 17 ps short (u_dist.in_data and u_adapt scan links)
leshan_eq-route-2,2026-12-20,16f9cf3,leshan_eq,3_place,,,,,,,14055,floorplan check passes; worst spine cut 1491 of 1533
leshan_eq-route-2,2026-12-20,16f9cf3,leshan_eq,4_cts,0.2057,0,0.0058,,,,16400,hold margin 6 ps; 2345 hold buffers; engine registers 16-38 ps before the top's at SS
leshan_eq-route-2,2026-12-20,16f9cf3,leshan_eq,5_1_grt,,,,0,,,17018,no overflow (M4 22.8% M6 22.0%); no setup violation; 209 slew buffers and 409 hold buffers
leshan_eq-route-2b,2026-12-20,16f9cf3,leshan_eq,5_2_route,,,,,26,,,64 iterations allowed: 9056 1532 1102 80 65 65 35 35 33 33 33 26 26 26 26 26 63 at 2.5 min an iteration; stopped
leshan_eq-route-2,2026-12-20,16f9cf3,leshan_eq,5_2_route,0.1190,0,-0.0011,,65,,17018,detailed routing stopped after 5 iterations (flow/leshan_eq/targets.mk); markers at the south edge's pins beside VSS shapes on M5; slack from the extracted database
leshan_eq-route-2,2026-12-20,16f9cf3,leshan_eq,5_4_eco,0.1591,0,0.0002,,65,2506,17018,404 threshold-voltage swaps (409 for slew 2 for hold); 78 slew pins left at SS
leshan_eq-signoff-1,2026-12-20,16f9cf3,leshan_eq,signoff,0.15913,0,-0.006948,,65,2506,17018,whole signoff --record: FAIL; 20 groups pass; routing lvs drc ir electrical slack clocks levels fail (gatesim and crossings pass after 6cd3f81); IR VDD 1.92% VSS 3.26%; 206.4 mW
check-flat-1,2026-12-20,16f9cf3,leshan_eq,flat,-0.008,,-0.014,,,,,flat sta of both final netlists with signoff's parasitics: func/bist SS setup -8 ps hold -2 ps; func/bist FF hold -14 ps; shift FF hold -10 ps; shift SS passes
eq_engine-signoff-2,2026-12-20,6cd3f81,eq_engine,signoff,0.000709,0,0.000273,,1,5142,36408,whole signoff run with --record after the assertion fix: SIGNOFF OPEN (routing pending); same figures
check-targets-1,2026-12-20,6cd3f81,leshan_eq,targets,,,,,,,,utilization 53.5% channels 9.94 um SLVT 0.6% 9.7% 1.1% pass; virus 1.19 IR top 3.26% levels 3.55% spine 1635 of 1533 fail
ci-rehearsal-4,2026-12-20,6892f83,leshan_eq,3_place,,,,,,,,make ci from a clean clone with an empty HOME passed in 24 minutes (exit 0)
eq_engine-route-4,2026-12-20,d56943a,eq_engine,6_final,0.0153,0,0.0018,0,0,5094,35897,SRAM gap 0.96 um and root buffer at clk; setup margins 30/15 ps; DRT 0 markers after 6 iterations (51 min); extracted -12.6 ps then +15.3 ps after 9 swaps
eq_engine-signoff-3,2026-12-20,d56943a,eq_engine,signoff,0.01526,0,0.001785,,0,5094,35897,whole signoff --record: FAIL on electrical (23 slew pins on an 87-load net at 334 ps) and faults (floorplan check expected flush SRAMs) and an empty pending row; slack drc lvs ir gatesim pass; IR 0.31%; 21.1 mW
leshan_eq-trial-3,2026-12-20,41d2a54,leshan_eq,5_1_grt,,,,0,,,,top closure set on the eq_engine-route-3 views through global route: no overflow; 2251 hold buffers at CTS; engines -25 to +7 ps against the top's registers at SS
eq_engine-route-5,2026-12-20,6864dbe,eq_engine,6_final,0.0157,0,0.0005,0,0,5094,35897,20% slew and capacitance margins in the repairs; DRT 0 markers after 8 iterations; ECO 24 swaps; 1 pin 0.36 ps over the slew limit
eq_engine-signoff-4,2026-12-20,6864dbe,eq_engine,signoff,0.015703,0,0.000524,,0,5094,35897,whole signoff --record: FAIL on electrical only (1 pin at 320.4 ps); 28 groups pass; IR 0.27% VDD 0.26% VSS; 21.1 mW
leshan_eq-route-3,2026-12-20,85d13ac,leshan_eq,6_final,0.0899,0,0.0002,0,0,,,closure set: trunk stages kept apart; pin band; no bottom row; M5 straps 2.7 um; engine pin clock buffers; DRT 0 markers after 18 iterations (50 min); hold buffers 2288 (2754 in route-2); ECO 58 swaps; 2 slew pins
leshan_eq-eco-2,2026-12-20,85d13ac,leshan_eq,5_route,0.0856,0,0.0002,,,,,the ECO again on leshan_eq-route-3's routed database with eq_engine-route-5's views: 62 swaps; hold +0.2 ps; 2 slew pins in the flow's analysis; not finished or signed off
check-flat-2,2026-12-20,6864dbe,leshan_eq,flat,-0.034,,-0.009,,,,,flat sta on eq_engine-signoff-4 and leshan_eq-signoff-3: func SS setup -34 ps hold -2 ps; func FF hold -9 ps; shift SS hold -2 ps; shift FF hold -9 ps
ci-rehearsal-5,2026-12-20,a340a00,leshan_eq,3_place,,,,,,,,make ci with coverage from a clean clone: exit 0 in 53 minutes on an oversubscribed machine
spine-count-1,2026-12-20,c2de2ee,leshan_eq,spine,,,,,,,,the spine's capacity over M2 M4 M6: leshan_eq-route-2's worst cut 1732 routed wires against 2501 (fits)
power-virus-2,2026-12-20,e1e1841,leshan_eq,power,,,,,,,,virus with adaptation ring reads and block tags: whole block 1.295 and one engine 1.217 against the workload on the route-2 and route-3 databases
power-virus-3,2026-12-20,b7b30b5,leshan_eq,power,,,,,,,,virus on the route-5 and route-3 databases with signoff's parasitics: whole block 1.275 (176.6 against 138.5 mW); u_engine0 1.214
leshan_eq-signoff-3,2026-12-20,6864dbe,leshan_eq,signoff,0.085593,0,-0.001239,,0,2817,18362,whole signoff --record beside the engine's: FAIL on slack (hold -1.2 ps one path) levels and two empty pending rows (ir drc); electrical open (12 slew pins at SS); routing lvs drc clocks gatesim pass; engines counted at 0 mW
leshan_eq-ir-3,2026-12-20,6864dbe,leshan_eq,signoff,,,,,,,,"signoff --only power,ir after the engine's report: 183.9 mW; IR VDD 0.88% VSS 1.02% against 1.8% (PASS)"
check-targets-2,2026-12-20,6864dbe,leshan_eq,targets,,,,,,,,all 13 pass: utilization 53.5% channels 10.37 um SLVT 1.4/4.2/1.6%; virus 1.27; IR top 1.02% levels 1.29%; spine 1415 of 2563
checks-3,2026-12-20,6864dbe,leshan_eq,checks,,,,,,,,four-state PASS; scan shift of the final netlists PASS (4 engine and 37 top chains)
ci-rehearsal-6,2026-12-20,cbbcca8,leshan_eq,3_place,,,,,,,,make ci with coverage from a clean clone on an idle machine: exit 0 in 26 minutes
leshan_eq-grt-4,2026-12-21,6cdec36,leshan_eq,5_1_grt,0.0898,0,0.0060,0,,,,scratch CTS and global route on route-3's placement with the macro tree's clusters at two pins within 70 um: engines against the top's registers spread 26.4 ps at SS and 14.3 ps at FF (route-3: 46.8 and 31.2); u_engine4 +1.1 ps at FF (was +29.8); setup at GRT +89.8 ps (was +17.3); hold buffers 2073+320 (was 2203+85); not routed
leshan_eq-grt-5,2026-12-21,6cdec36,leshan_eq,5_1_grt,,,-0.0955,0,,,,scratch H-tree for the engines' clock after CTS (runs/leshan_eq-grt-5.patch): engines level within 1.3 ps at CTS on the M5 model but GRT hold began at -95.5 ps on u_engine3 inputs with 2410 endpoints; stopped during hold repair; not in the flow
eq_engine-route-6,2026-12-20,6cdec36,eq_engine,route,0.015703,0,0.000524,0,0,5093.5,35874,make-signoff-1 from a clean clone on 8 threads: DEF netlist LEF and Liberty equal byte for byte to route-5's; detailed route 14032 to 0 markers in 81 min; ECO 24 swaps; 1 slew pin at 320.36 ps
leshan_eq-route-4,2026-12-21,6cdec36,leshan_eq,route,0.107798,0,-0.001006,0,0,2805.1,18247,make-signoff-1 against route-6's views: hold buffers 2208 at the clock tree and 28 at global route; detailed route 9507 to 0 markers in 7 iterations (44 min); ECO 58 swaps (34 slew 24 hold); flow setup +107.8 ps hold +0.1 ps
eq_engine-signoff-5,2026-12-21,6cdec36,eq_engine,signoff,0.015703,0,0.000524,,0,5093.5,35874,make-signoff-1: SIGNOFF OPEN on the pending slew pin (_49814_/B 320.4 ps at FF); all else passes; IR VDD 0.27% VSS 0.26%; 21.07 mW
leshan_eq-signoff-4,2026-12-21,6cdec36,leshan_eq,signoff,0.107798,0,-0.001006,,0,2805.1,18247,make-signoff-1 after the engine's: SIGNOFF FAIL on electrical (empty pending slew row: no pin over at any corner) and record (stale csv: 15.3 mW); open slack (hold -1.0 ps at FF on 9 ADC inputs) and levels (engine OPEN); IR VDD 0.88% VSS 1.01%; 183.9 mW; DRC LVS routing gatesim pass
leshan_eq-record-1,2026-12-21,6cdec36,leshan_eq,signoff,0.107798,,-0.001006,,,2805.1,,signoff --only bench size placement routing parasitics power slack exceptions record --record on leshan_eq-route-4: runs/signoff.csv takes 183.856 mW setup +107.8 ps hold -1.0 ps
checks-4,2026-12-21,6cdec36,leshan_eq,checks,,,,,,,,make-signoff-1: four-state PASS; scan shift of the final netlists PASS (4 engine and 37 top chains)
power-virus-4,2026-12-21,6cdec36,leshan_eq,power,,,,,,,,make-signoff-1: virus against workload 1.274 for the block (176.4 against 138.4 mW) and 1.214 for u_engine0 (18.03 against 14.84 mW)
check-targets-3,2026-12-21,6cdec36,leshan_eq,targets,,,,,,,,make-signoff-1: all 12 pass: utilization 53.5% channels 10.37 um SLVT 1.4/4.2/1.6%; virus 1.27; IR engine 0.27% top 1.01% levels 1.28%; spine 1392 of 2563 wires at x = 241 um
leshan_eq-eco-3,2026-12-21,6cdec36,leshan_eq,eco,0.107798,0,-0.000551,,,,,scratch: eco.tcl with ECO_HOLD_MARGIN_PS=3 on leshan_eq-route-4's routed database; swaps ran out at +0.5 ps in the flow; signoff --only parasitics slack electrical: hold -0.55 ps on 5 ADC inputs (was -1.0 on 9); not signed off whole
eq_engine-eco-size-1,2026-12-21,6cdec36,eq_engine,eco,,,,,405,,,scratch on route-5's routed database: flow/scripts/eco_size.tcl with larger drives only; place5690 BUFx6f to BUFx12 left 9 of 13 pins over 304 ps on the old wires; detailed route 405 343 343 2 0 markers (55 min on 4 threads); not signed off
eq_engine-eco-size-2,2026-12-21,6cdec36,eq_engine,eco,,,,,400,,,scratch: repeater BUFx8 SL near the 42 loads of place5690; detailed route 400 343 343 2 0 markers; finished and streamed; a scratch sign-off failed LVS on the new net (inserted before global_route -start_incremental) and was stopped there; the stage now starts it before the edits and checks wires
eq_engine-eco-size-3,2026-12-21,969d592,eq_engine,eco,,,,,402,,,scratch with the corrected stage on 3 threads: same repeater; stopped in the second detailed-route iteration so that the pass could land; result not known
eq_engine-release-1,2026-12-21,0d30b1d,eq_engine,signoff,0.015703,0,0.000524,,0,5093.5,35874,signoff run --release on eq_engine-route-6 in a clone of the release commit: SIGNOFF FAIL on electrical (the one slew pin); 28 groups pass; record passes
leshan_eq-release-1,2026-12-21,0d30b1d,leshan_eq,signoff,0.107798,0,-0.001006,,0,2805.1,18247,signoff run --release on leshan_eq-route-4 in a clone of the release commit: SIGNOFF FAIL on slack (hold -1.0 ps at FF on 9 ADC inputs) and levels (engine OPEN); 28 groups pass; electrical and record pass
ci-rehearsal-7,2026-12-21,969d592,leshan_eq,3_place,,,,,,,,.ci/run from a clean clone of 969d592 with no HOME beside the release runs: exit 0 in 27 minutes
leshan_eq-probe-1a,2026-12-21,969d592,leshan_eq,probe,,,,,,,,slew of every pin on leshan_eq-eco-3's routed top (flow extraction): 912 pins over 304 ps; 860 are engine input pins (bcast_data to 497 ps; tap_coef to 1131 ps) that no limit covered; worst cell pin 319.79 ps as sign-off reads
leshan_eq-probe-1b,2026-12-21,969d592,leshan_eq,probe,,,,,,,,engine view arc against flat timing: write_timing_model ignores derates and writes the late arc; u_engine0 acc_rd_data[15] 211.6 ps on the view and 199.2 ps flat; an early derate of 0.90 on the engine's cells reads check-flat-3's misses within 0.4 ps (FF) and 1.2 ps (SS) of flat timing
leshan_eq-eco-hold-1,2026-12-21,4c59d9e,leshan_eq,eco,0.1078,,0.00304,,,,,delay cells of the slew ECO stage on leshan_eq-eco-3's routed top up to legalisation: 71 BUFx2 in RVT; fast hold +0.53 to +3.04 ps on the flow's extraction (new nets without parasitics); not routed or signed off
ci-rehearsal-8,2026-12-21,ece20e8,leshan_eq,3_place,,,,,,,,.ci/run from a clean clone of ece20e8 with no HOME under nice beside make-signoff-2: exit 0 in 28 minutes
eq_engine-route-7,2026-12-21,4c59d9e,eq_engine,route,0.015484,0,0.00063,0,0,5093.7,35875,make-signoff-2 from a clean clone on 12 threads: stages up to the ECO as route-6; ECO 24 swaps; slew and hold ECO: one BUFx8 repeater for place5690's 42 loads; its detailed route 402 to 0 markers in 21 min
leshan_eq-route-5,2026-12-21,4c59d9e,leshan_eq,route,0.110780,0,0.002791,0,0,2890.5,19070,make-signoff-2 against route-7's views with the pin slew limit and the engine derate: hold buffers 2117 at the clock tree and 416 at global route; 406 buffers on 257 nets for slew at global route; detailed route 9183 to 0 markers in 30 min; ECO 8 swaps; slew and hold ECO 1 repeater and 5 delay cells (225 to 0 markers in 23 min)
eq_engine-signoff-6,2026-12-21,4c59d9e,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,35875,make-signoff-2: SIGNOFF FAIL on electrical only because the pending slew row had nothing under it (worst slew 301.9 ps at FF); 29 groups pass; record passes
leshan_eq-signoff-5,2026-12-21,4c59d9e,leshan_eq,signoff,0.110780,0,0.002791,,0,2890.5,19070,"make-signoff-2: SIGNOFF FAIL on slack (empty pending hold row; hold +2.79 ps at FF), levels (engine FAIL) and record (cell area 2890.5 against 2805.1); electrical passes with every pin limited (worst 313.0 ps at SS); port skew 24.1 ps; IR VDD 0.88% VSS 1.01%; 184.0 mW"
checks-5,2026-12-21,4c59d9e,leshan_eq,checks,,,,,,,,make-signoff-2: four-state PASS; scan shift of the final netlists PASS (4 engine and 37 top chains)
power-virus-5,2026-12-21,4c59d9e,leshan_eq,power,,,,,,,,make-signoff-2: virus against workload 1.276 for the block (176.85 against 138.65 mW) and 1.214 for u_engine0 (18.03 against 14.84 mW)
check-targets-4,2026-12-21,4c59d9e,leshan_eq,targets,,,,,,,,make-signoff-2: all 12 pass: utilization 53.5% channels 10.37 um SLVT 1.4/4.0/1.5%; virus 1.28; IR engine 0.27% top 1.01% levels 1.29%; spine 1423 of 2563 wires at x = 241 um
check-flat-4,2026-12-21,4c59d9e,leshan_eq,flat,0.015,,-0.005,,,,,make-signoff-2: setup met in every mode; hold met at FF (+0.6 ps); at SS scan_in[32] into u_adapt far_threshold[7] SI -0.57 ps (func bist) and -5.3 ps (shift): flat takes the port budget's mean clock arrival over the engines' registers too; every engine-to-top path passes
eq_engine-signoff-7,2026-12-21,b59cd10,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,35875,signoff run on eq_engine-route-7 in a clone of b59cd10 (pending rows removed) with -j 4: SIGNOFF PASS; 30 groups pass
leshan_eq-grt-6,2026-12-21,4c59d9e,leshan_eq,5_1_grt,0.0785,0,0.0053,0,,,,scratch top from synthesis to global route on 3 threads against release 1.0's engine views with the pin slew limit and the engine derate: 2173 hold buffers at CTS; 412 slew buffers on 259 nets and 377 hold buffers at GRT; no overflow; hold +20.4 ps SS +5.3 ps FF; no slew pin over; early sign-off on its placement passes
leshan_eq-signoff-6,2026-12-21,b59cd10,leshan_eq,signoff,0.110780,0,0.002791,,0,2890.5,19070,signoff run --record on leshan_eq-route-5 in a clone of b59cd10 with -j 8 after eq_engine-signoff-7: SIGNOFF PASS; 30 groups pass; record written (not compared): 184.01 mW setup +110.8 ps hold +2.79 ps cell area 2890.5
eq_engine-release-2,2026-12-21,b59cd10,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,35875,"signoff run --release on eq_engine-route-7 in a clone of b59cd10 with -j 3: SIGNOFF PASS; 30 groups pass, record among them"
eq_engine-mutants-1,2026-12-21,39dfe92,eq_engine,mutants,,,,,,,,"signoff run --only design,bench,coverage,mutants with -j 3 and the engine readout bench (+test=readout) as an extra bench: mutants 30 of 30 and 18 of 20 (was 29 of 30); survivors 95 and 97 have no legal stimulus; design 14/14 bench 14/14 coverage 4/4"
ci-rehearsal-9,2026-12-21,7924160,leshan_eq,3_place,,,,,,,,".ci/run from a clean clone of 7924160 with an empty HOME under nice beside make-signoff-3: exit 0 in 37 minutes; lock, design, bench, coverage and mutants pass at both levels; early sign-offs PARTIAL as expected"
eq_engine-route-8,2026-12-21,7924160,eq_engine,route,0.015484,0,0.00063,0,0,5093.7,35875,make-signoff-3 from a clean clone on 12 threads: route-7's figures at every stage (deterministic); detailed route 100 min beside ci-rehearsal-9 (14032 to 0 markers); slew ECO one BUFx8 repeater as route-7
eq_engine-release-3,2026-12-21,0ab40eb,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,35875,signoff run --release on eq_engine-route-8 in a clone of 0ab40eb with -j 3: SIGNOFF PASS; 30 groups pass; figures as eq_engine-signoff-7
leshan_eq-route-6,2026-12-21,7924160,leshan_eq,route,0.1106,0,-0.0061,0,,,,make-signoff-3: 2124 hold buffers at CTS; 448 slew buffers on 279 nets and 432 hold buffers at GRT; detailed route 9497 to 0 markers in 57 min; swap ECO 3 (fast hold -6.1 ps on two scan-input SI pins at the flow's earlier reference); slew and hold ECO 1 repeater and 14 delay cells; its detailed route stopped on ERROR DRT-1231 (u_adapt.sum_selected[26] SE has no access point): no final database
checks-6,2026-12-21,7924160,leshan_eq,checks,,,,,,,,make-signoff-3 after its stop: four-state PASS; scan shift of the engine's final netlist PASS (4 chains); the top's scan shift and the other checks need the top's final database and did not run
leshan_eq-probe-2,2026-12-21,16e7750,leshan_eq,probe,,,,,,,,"pin_access (M2 to M7, 12 threads) on make-signoff-3's swap ECO database (5_route.odb before the slew and hold ECO): 0 standard-cell pins without an access point of 59329; the DRT-1231 pin had access before the stage"
leshan_eq-probe-3,2026-12-21,009d1a5,leshan_eq,probe,,,,,,,,"make-signoff-3's slew and hold ECO rerun on its swap ECO database with the legalised database written: the DRT-1231 pin (SE of u_adapt.sum_selected[26], SDFHx1, M2 bar x 239.539 to 240.557 um) has its preferred access point at x 239.553 um, and net8623's M2 wire meets the bar at x 240.540 um, a line of the router's 0.57 um grid; a box with its edge there holds the wire's end and no access point, and the router stops; record runs/leshan_eq-probe-3.rst"
leshan_eq-eco-4,2026-12-21,009d1a5,leshan_eq,eco,0.1106,0,,0,0,,,"make top-eco on make-signoff-3's routed top (engine eq_engine-route-8), 6 threads: swap ECO as make-signoff-3; slew and hold ECO asks at the pins (u_engine0/scan_in[0]'s delay cell legalised 0.0 um from its request, was 108 um; the repeater 19.7 um, was 72 um); first route stopped on DRT-1231 at the same pin (216, 114 markers), the second attempt with net8623 routed again reached 0 markers (247, 115, 119, 0); 16 cells, 29 nets; then the finish stage"
leshan_eq-signoff-7,2026-12-21,009d1a5,leshan_eq,signoff,0.11092,0,0.002551,,0,2899.6,19144,"signoff run -j 6 on leshan_eq-eco-4 with eq_engine-release-3 as the engine's report: SIGNOFF PASS leshan_eq (31 passed; not applicable: frozen, antenna, rebuilt); hold +22.2 ps at SS; 184.0 mW; IR 1.01%; clock slew 31.4 ps; port skew 27.5 ps; levels and record pass"
checks-7,2026-12-21,009d1a5,leshan_eq,checks,,,,,,,,"on leshan_eq-eco-4 and eq_engine-route-8: check-scan PASS (4 engine and 37 top chains shift), check-fourstate PASS; power-activity and check-targets not run this session"
check-flat-5,2026-12-21,009d1a5,leshan_eq,flat,0.015,,-0.00165,,,,,"check-flat on leshan_eq-signoff-7's and eq_engine-release-3's parasitics: func SS PASS (setup +15 ps, hold +15 ps), func FF PASS (hold +1 ps), shift SS PASS (hold +16 ps), bist SS PASS (hold +15 ps), bist FF PASS (hold +1 ps); shift FF FAIL: hold -1.65 ps adc_data[369], -1.53 ps adc_data[380], -0.42 ps adc_data[362] into u_dist.in_data, referred to u_engine4/u_ffe.equalized[62] at 312.2 ps against 366.5 ps at the capturing register; scan_in[32] passes; excerpt runs/check-flat-5.txt"
make-signoff-4,2026-12-21,009d1a5,both,make signoff,,,,,,,,"clean clone of 009d1a5; started 20:09 UTC at NUM_CORES=8, cut by the session's end in the top's detailed route, started again at 01:08 UTC 2026-12-22 at NUM_CORES=12 in the same clone (stamps kept the engine to views and the top to its clock tree); SIGNOFF PASS eq_engine (eq_engine-signoff-8), SIGNOFF FAIL leshan_eq on its record only (leshan_eq-signoff-8); checks-8 pass; its check-flat was stopped by a pkill meant for another run and ran again as check-flat-6 (all pass); record runs/make-signoff-4.rst"
eq_engine-signoff-8,2026-12-22,009d1a5,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,35875,"inside make-signoff-4, -j 12: SIGNOFF PASS eq_engine (30 passed; not applicable: frozen, antenna, rebuilt, levels); worst slew 301.9 ps at FF; IR 0.27%; 21.07 mW; the figures of eq_engine-route-7"
leshan_eq-signoff-8,2026-12-22,009d1a5,leshan_eq,signoff,0.070543,0,0.002366,,0,2960.1,19963,"inside make-signoff-4, -j 12: SIGNOFF FAIL leshan_eq (30 passed; failed: record: cell_area_um2 2960.1 against 2890.5, setup_slack_ns 0.0705 against 0.1108); hold +16.1 ps at SS; worst slew 316.2 ps at SS; clock slew 27.5 ps at TT; port skew 8.3 ps; IR 0.88% VDD, 0.97% VSS; 184.1 mW; worst setup u_adapt.sum_selected[0] to field_sum[6].value[29] with 153 ps of clock skew against it; top's route: DRT 9269 ... 0 in 60 min, ECO 57 delay cells, first ECO route stopped on DRT-1231 (u_dist.half[1].near_data[365] D), second passed (259, 140, 139, 0)"
checks-8,2026-12-22,009d1a5,both,checks,,,,,,,,"inside make-signoff-4 on its builds: check-fourstate PASS, check-scan PASS (4 engine and 37 top chains), power-activity PASS (power-virus-6), check-targets PASS (check-targets-5); check-flat stopped (see check-flat-6)"
power-virus-6,2026-12-22,009d1a5,both,power,,,,,,,,"power-activity on make-signoff-4's builds: virus 176.99 mW against workload 138.78 mW over the block, ratio 1.275; one engine 18.03 mW against 14.84 mW, ratio 1.214 (at least 1.2)"
check-targets-5,2026-12-22,009d1a5,both,targets,,,,,,,,"on make-signoff-4's sign-offs: 13 of 13 pass; utilization 53.5%; channel 10.37 um; SLVT engine 1.4%, top 3.9%, all levels 1.5%; virus 1.28; IR engine 0.27%, top 0.97%, both 1.24%; spine 1,397 wires at x = 241 um against 2,563"
check-flat-6,2026-12-22,009d1a5,leshan_eq,flat,0.015,,0.001,,,,,"the six sessions of make check-flat by the same command lines on make-signoff-4's sign-off folders (2 threads each, two at a time): func, shift and bist PASS at SS and FF; setup +15 ps (func SS), hold +1 ps at FF, +15 ps at SS; probe at shift FF: ADC inputs worst u_dist.in_data[379] +0.61 ps"
leshan_eq-route-7,2026-12-22,773ba38,leshan_eq,route,0.0712,0,,0,,,,"third flat-timing attempt: ADC inputs 10 ps more hold in the flow; clean clone with a copy of make-signoff-4's engine build, make top-finish NUM_CORES=6; hold buffers 3,275 at CTS and 554 after global route (make-signoff-4: 2,922 and 412); DRT 9644 ... 0 in 105 min; ECO 88 delay cells, first route stopped on DRT-1231 (u_dist.half[0].near_credit[0] SE), second passed (441, 158, 155, 2, 0); reverted in 4b61938; record runs/leshan_eq-route-7.rst"
leshan_eq-signoff-9,2026-12-22,a8059c8,leshan_eq,signoff,,,,,,,,"signoff run -j 6 on leshan_eq-route-7 with make-signoff-4's engine report: 25 checks passed (slack, electrical, routing, lvs, ir, gatesim among them), stopped before DRC, mutants, faults, levels, goals and record ended to free the cores after the attempt was reverted; no verdict"
check-flat-7,2026-12-22,a8059c8,leshan_eq,flat,0.015,,-0.0028,,,,,"check_flat.tcl on leshan_eq-route-7 (top parasitics of leshan_eq-signoff-9, engine's from signoff --only parasitics): SS PASS in func, shift, bist (hold +15 to +20 ps); FF FAIL in all three modes on one endpoint, u_dist.half[1].far_data[202] to u_engine6/u_in_buf.beat_data[202] at -2.80 ps (top sign-off +3.09 ps); ADC inputs worst +9.77 ps"
leshan_eq-record-2,2026-12-22,009d1a5,leshan_eq,record,0.070543,,0.002366,,,2960.1,19963,"signoff run --only placement,slack --record on make-signoff-4's top: runs/signoff.csv takes its cell area and slacks"
leshan_eq-signoff-10,2026-12-22,63bd391,leshan_eq,signoff,0.070543,0,0.002366,,0,2960.1,19963,"signoff run -j 12 at 63bd391 (renewed record) on make-signoff-4's top with eq_engine-signoff-8 as the engine's report: SIGNOFF PASS leshan_eq (31 passed; not applicable: frozen, antenna, rebuilt); record 16 of 16; levels, goals, faults, DRC (3307 s) pass; figures as leshan_eq-signoff-8"
eq_engine-route-9,2026-12-22,25fad31,eq_engine,route,0.0157,0,0.0005,0,,,32404,"make-signoff-5 from a clean clone on 12 threads: route-7's figures at every stage (DRT 14032 ... 0 in 33 min; ECO 24 swaps, 1 repeater); engine to its views in 65 min; record runs/make-signoff-5.rst"
leshan_eq-route-8,2026-12-22,25fad31,leshan_eq,route,0.0712,0,-0.0057,0,,,12508,"make-signoff-5 against route-9's views: make-signoff-4's figures at every stage (2922 hold buffers at CTS, 412 after GRT; DRT 9269 ... 0 in 28 min; ECO 5 swaps, 57 delay cells, first route stopped on DRT-1231 at u_dist.half[1].near_data[365] D, second passed); hold is the flow's fast figure before its delay cells"
eq_engine-signoff-9,2026-12-22,25fad31,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,,"signoff run -j 3 on eq_engine-route-9 beside make-signoff-5's top build: SIGNOFF PASS eq_engine (30 passed; not applicable: frozen, antenna, rebuilt, levels); record 15 of 15; 21.073 mW"
make-signoff-5,2026-12-22,25fad31,both,make,,,,,,,,"make signoff NUM_CORES=12 in a clean clone of 25fad31, empty cache, 14:13 to 17:55 UTC in one piece, exit 0: SIGNOFF PASS eq_engine and SIGNOFF PASS leshan_eq; checks all PASS (fourstate, scan 4+37 chains, virus 1.275/1.214, targets 13/13, flat 6/6); record runs/make-signoff-5.rst"
eq_engine-signoff-10,2026-12-22,25fad31,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,,"inside make-signoff-5, -j 12: SIGNOFF PASS eq_engine (30 passed; not applicable: frozen, antenna, rebuilt, levels); lock 2 of 2, record 15 of 15; IR 0.27%; 21.073 mW; DRC 484 s"
leshan_eq-signoff-11,2026-12-22,25fad31,leshan_eq,signoff,0.070543,0,0.002366,,0,2960.1,19963,"inside make-signoff-5, -j 12: SIGNOFF PASS leshan_eq (31 passed; not applicable: frozen, antenna, rebuilt); lock 2 of 2, record 16 of 16; 184.12 mW; DRC 1665 s; figures equal make-signoff-4's"
checks-9,2026-12-22,25fad31,both,checks,,,,,,,,"make checks inside make-signoff-5: check-fourstate PASS, check-scan PASS (4 engine and 37 top chains), power-activity PASS, check-targets PASS (13 of 13), check-flat PASS in all six sessions"
power-virus-7,2026-12-22,25fad31,both,power,,,,,,,,"power-activity inside make-signoff-5: block 176.994 against 138.775 mW (1.275), u_engine0 18.028 against 14.844 mW (1.214), both PASS at 1.2"
check-targets-6,2026-12-22,25fad31,both,targets,,,,,,,,"inside make-signoff-5: 0 of 13 fail; utilization 53.5%, channels 10.37 um, SLVT 1.4/3.9/1.5%, IR 0.27/0.97/1.24%, spine 1,397 wires at x = 241 um against 2,563"
check-flat-9,2026-12-22,25fad31,leshan_eq,flat,0.015,,0.001,,,,,"check-flat inside make-signoff-5 (12 threads a session): func, shift, bist PASS at SS and FF; setup +15 ps (func SS), hold +1 ps at FF, +15 ps at SS"
check-flat-8,2026-12-22,25fad31,leshan_eq,flat,0.015,,0.001,,,,,"the six flat sessions at 3 threads beside make-signoff-5's sign-offs, on eq_engine-signoff-9's parasitics and the top's from signoff run --only parasitics: the same six PASS lines as check-flat-9"
ci-rehearsal-10,2026-12-22,303c53d,both,ci,,,,,,,,".ci/run in a clean clone with an empty HOME on an idle machine: exit 0 in 17.5 min (18:00 to 18:17 UTC); lock, design, bench, coverage, mutants PASS at both levels; floorplan and early sign-offs PARTIAL (5 passed each); record runs/ci-rehearsal-10.rst"
eq_engine-route-10,2026-12-22,242a0d1,eq_engine,route,0.0157,0,0.0005,0,,,32404,"make-signoff-6 from a clean clone on 12 threads: route-9's figures at every stage (DRT 14032 ... 0; ECO 1 slew and 3 hold swaps, 1 repeater); final database 00:02; record runs/make-signoff-6.rst"
leshan_eq-route-9,2026-12-23,242a0d1,leshan_eq,route,0.0712,0,-0.0057,0,,,12508,"make-signoff-6 against route-10's views: route-8's figures at every stage (2922 hold buffers at CTS, 412 after GRT; DRT 9269 ... 0; ECO 5 swaps, 57 delay cells, first route stopped on DRT-1231 at u_dist.half[1].near_data[365] D, second passed); hold is the flow's fast figure before its delay cells"
eq_engine-signoff-11,2026-12-23,242a0d1,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,,"inside make-signoff-6, -j 12: SIGNOFF PASS eq_engine (30 passed; not applicable: frozen, antenna, rebuilt, levels); lock 2 of 2, record 15 of 15; IR 0.27%; 21.073 mW"
leshan_eq-signoff-12,2026-12-23,242a0d1,leshan_eq,signoff,0.070543,0,0.002366,,0,2960.1,19963,"inside make-signoff-6, -j 12: SIGNOFF PASS leshan_eq (31 passed; not applicable: frozen, antenna, rebuilt); lock 2 of 2, record 16 of 16; 184.12 mW; DRC 1727 s; figures equal make-signoff-5's"
checks-10,2026-12-23,242a0d1,both,checks,,,,,,,,"make checks inside make-signoff-6: check-fourstate PASS, check-scan PASS (4 engine and 37 top chains), power-activity PASS, check-targets PASS (13 of 13), check-flat PASS in all six sessions"
power-virus-8,2026-12-23,242a0d1,both,checks,,,,,,,,"power-activity inside make-signoff-6: block 176.994 against 138.775 mW (1.275), u_engine0 18.028 against 14.844 mW (1.214), both PASS at 1.2"
check-targets-7,2026-12-23,242a0d1,both,checks,,,,,,,,"inside make-signoff-6: 0 of 13 fail; utilization 53.5%, channels 10.37 um, SLVT 1.4/3.9/1.5%, IR 0.27/0.97/1.24%, spine 1,397 wires at x = 241 um against 2,563"
check-flat-10,2026-12-23,242a0d1,leshan_eq,checks,,,,,,,,"check-flat inside make-signoff-6: func, shift, bist PASS at SS and FF; setup +15 ps (func SS), hold +1 ps at FF, +15 ps at SS"
make-signoff-6,2026-12-23,242a0d1,both,make,,,,,,,,"make signoff NUM_CORES=12 in a clean clone of 242a0d1, empty cache, 22:47 to 02:44 UTC in one piece, exit 0: SIGNOFF PASS eq_engine and SIGNOFF PASS leshan_eq; checks all PASS; every figure equals make-signoff-5's; the builds of release 1.1; record runs/make-signoff-6.rst"
eq_engine-release-4,2026-12-23,4fde860,eq_engine,signoff,0.015484,0,0.00063,,0,5093.7,35875,"signoff run --release -j 3 --out build/signoff/release.eq_engine on eq_engine-route-10 in make-signoff-6's clone at 4fde860: SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, levels); record 15 of 15"
handoff-1,2026-12-23,3362af1,both,handoff,,,,,,,,"make -j9 handoff on make-signoff-6's builds in its clone at 3362af1, 14 min, exit 0: a pair of Liberty views a corner for each level; view check PASS at both levels and all corners, least safe 1.0 ps (top) and 0.7 ps (engine), clock tree arcs within 0.5 ps; equal to a first pass at 4fde860"
view-check-1,2026-12-23,3362af1,both,handoff,,,,,,,,"runs/view-check-1.sh: the view check on views made as release 1.0 made them, on make-signoff-6's builds: FAIL at both levels (434 and 291 failures); top late clock-to-output up to 105.9 ps optimistic at SS, clk clock tree minimum above maximum; engine flow views up to 51.9 ps; VDD and VSS signal pins"
ci-rehearsal-11,2026-12-23,2a17f7c,both,ci,,,,,,,,"'.ci/run' in a clean clone with an empty HOME, beside leshan_eq-release-2 (-j 4): exit 0 in 20.9 min (02:56 to 03:17 UTC); the view check's self-test PASS (nine bad inputs caught); lock, design, bench, coverage, mutants PASS at both levels; floorplan and early sign-offs PARTIAL (5 passed each)"
leshan_eq-release-2,2026-12-23,4fde860,leshan_eq,signoff,0.070543,0,0.002366,,0,2960.1,19963,"signoff run --release -j 4 --out build/signoff/release.leshan_eq on leshan_eq-route-9 in make-signoff-6's clone at 4fde860, 02:41 to 03:59: SIGNOFF PASS (31 passed; not applicable: frozen, antenna, rebuilt); record 16 of 16; DRC 4452 s"
views-1,2026-12-23,none,leshan_eq,signoff,0.070543,0,0.002366,,,,,"release 1.1 top (leshan_eq-route-9) with handoff-1 engine views and the new SDC: signoff --only sdc,timing -j 4 FAIL on electrical only (u_engine1 scan_out[2] net 375.5 ps at output617/A and 23.78 fF at SS; the views now carry the engine outputs drive and max_capacitance), sdc 30 of 30 with timing.depth_derates, slack 54 of 54; scripts/check_pair.tcl with both views: setup +70.5 ps at SS, hold +2.4 ps at FF, PASS in all six sessions; CI ci-engine and ci-top at 4 threads 19.5 min, green after the toml change"
hold-census-1,2026-12-23,a78fde8,both,probe,,,,,,,,"scripts/hold_census.tcl and scripts/clock_census.tcl on make-signoff-6's builds (eq_engine-route-10, leshan_eq-route-9), nothing rebuilt: engine 2,694 hold buffers (2,197 on scan links between clock branches, 390 on inputs), top 3,334 and 57 ECO delay cells (1,522 on ADC inputs, 1,185 between u_adapt's gated branches, 317 on engine outputs); top register skew 124.1 ps at SS without derates; root chain of twelve BUFx12 281.9 ps at SS, made by the tree builder; 3_place.odb stops the census (exit 1)"
leshan_eq-cts-6,2026-12-23,5692d4b+,leshan_eq,grt,0.1732,0,0.0060,0,,,12508,"do-cts and do-5_1_grt (NUM_CORES=4) on make-signoff-6's placed top with the delivered engine views: engine insertion read through OpenSTA (stops with FLW-0967 on views without arcs), gates off the engines' tree, root 10 BUFx12 (236 ps) for 12 (296 ps); 1843 hold buffers at CTS and 232 at GRT; top skew 50.5 ps SS at CTS, 59.3 ps at GRT (no derates); slacks are GRT's, hold at FF before the ECO; record runs/leshan_eq-cts-6.rst"
leshan_eq-cts-7,2026-12-23,5692d4b+,leshan_eq,grt,,,,0,,,12508,"as leshan_eq-cts-6 with the gates' buffers counted after the move: 2286 hold buffers at CTS and 232 at GRT; the gates on upper tree levels slowed the ADC input registers' subtree; ungated registers 64.7 ps apart at GRT (SS); not kept; record runs/leshan_eq-cts-7.rst"
leshan_eq-cts-8,2026-12-23,5692d4b+,leshan_eq,cts,0.1583,0,0.0058,,,,12508,"leaves of the ADC input registers moved earlier: 971 other registers moved with them, input registers 27 ps late, 3571 hold buffers at CTS, skew 113.2 ps; rejected, not taken to GRT; record runs/leshan_eq-cts-8.rst"
leshan_eq-cts-9,2026-12-23,5692d4b+,leshan_eq,cts,0.1763,0,0.0054,,,,12508,"leshan_eq-cts-6 with each field_sum gate's single buffer ahead of its leaves taken out: the ICGx1 slowed to about 110 ps, taps on the first and second levels, 2335 hold buffers at CTS, skew 75.7 ps; rejected; record runs/leshan_eq-cts-9.rst"
eq_engine-cts-2,2026-12-23,none,eq_engine,5_1_grt,0.01268,0,0.00496,0,,,33924,"release 1.1's placement, chains stitched again by leaf after the tree (leaves by mean old position): hold buffers 653 at CTS plus 61 at GRT (2694 in release 1.1), scan links 185; links 50% longer; slack from a session that routes 5_1_grt.odb again (flow FLW-0009 +30.3 ps); no detailed route"
eq_engine-cts-3,2026-12-23,none,eq_engine,5_1_grt,0.01095,0,0.00504,0,,,34157,"as cts-2 with each leaf laid by distance: hold buffers 904 plus 72 (976), scan links 428; chains 12.7 mm against 19.8 mm; slack from a re-routing session (flow FLW-0009 +30.5 ps); no detailed route"
eq_engine-cts-4,2026-12-23,none,eq_engine,5_1_grt,,,,0,,,,"as cts-3 with HOLD_SLACK_MARGIN 10 (was 6): hold buffers 1413 at CTS plus 60 at GRT (1473, 54.7% of 2694); flow FLW-0933 fast hold +9.2 ps, slow setup +34.0 ps at CTS; FLW-0009 +30.3 ps at GRT; re-routing session stopped unfinished; no detailed route"
boundary-1,2026-12-23,5692d4b,leshan_eq,checks,,,,,,,,"make -j3 check-boundary NUM_CORES=1 on make-signoff-6's signoff folders with handoff-1's engine pair and derate 1.0 (scripts uncommitted), 23.6 min: FAIL, 28 of 2,464 register rows over 2 ps (top less flat -2.54 to +2.73 ps; at FF hold at most +1.22 ps), port rows -5.77 to +7.53 ps with flat referred to the top's mean; flow views with the 0.89 early derate: 2,298 rows over, setup up to +68.4 ps; late view for both: 341 over, hold up to +59.7 ps; a missing table fails; shift leaves 2,935 engine and 520 top register clock pins without a rising edge (ICG SE held at 1)"
leshan_eq-cts-10,2026-12-23,79286d0+,leshan_eq,grt,0.1681,0,0.0060,0,,,12508,"leshan_eq-cts-6 with the top's chains laid by leaf after the tree (flow/scripts/scan_leaf_order.tcl; links across leaves 2324 to 402, ends and flops kept): hold buffers 1482 at CTS and 123 at GRT (1605; ADC inputs 1424, scan links 112); top skew without derates 50.5 ps SS at CTS and 60.5 ps at GRT (target 50 missed at GRT); root 10 BUFx12; kept; record runs/leshan_eq-cts-10.rst"
leshan_eq-cts-11,2026-12-23,79286d0+,leshan_eq,cts,0.2035,0,0.0061,,,,12508,"leshan_eq-cts-10 with the engines' pin buffers moved to branch buffers within 100 um and the branch's dummy loads removed: root 9 BUFx12, ADC input buffers 1277, but the pads were sized on readings too early for the moved engines, which ended 7 to 77 ps after the top; 1617 hold buffers at CTS (broadcast inputs 209) and 463 at GRT; rejected; record runs/leshan_eq-cts-11.rst"
leshan_eq-cts-12,2026-12-23,c1a672f+,leshan_eq,grt,0.1650,0,0.0060,0,,,12508,"leshan_eq-cts-10 with the root chain and the engine pads sized in turn until neither changes (before and after the gate moves), pads without a cap, D P I T printed (runs/leshan_eq-cts-12.patch): converges one buffer later than cts-10 at 11 BUFx12 (261.6 ps SS) since no fixed point lies below u_engine7; engines -12.6 to +7.5 ps against the top at SS at CTS (cts-10 +3.5 to +24.5); hold buffers 1572 at CTS and 128 at GRT (1700; ADC inputs 1450 at CTS); skew 50.5 / 31.8 ps SS / FF at CTS; rejected; record runs/leshan_eq-cts-12.rst"
icg-shift-1,2026-12-23,524c7c4+,both,checks,,,,,,,,"the kit's Liberty read through a mended copy (the clock gates' conditional falling arc) in the project's sessions, on release 1.1's builds: register clock pins without a rising edge in shift 2935 to 0 (engine), 520 to 0 (top); flat shift SS hold +23 to +15 ps, FF +0.61 to +0.63 ps (ADC inputs +0.61 to +3.01 ps), setup unchanged; pair shift FF hold +3.6 to +2.4 ps, SS +22.2 to +18.8 ps; engine shift tables gain acc_rd_data clock-to-output (equal to func), views differ by at most 0.002 ps; the delivered shift SDCs count budgets from another register (engine up to 9.8 ps at SS); check-boundary still FAIL, 30 of 2,496 register rows over 2 ps (28 of 2,464 in boundary-1, acc_rd_data now timed flat in shift); the mend stops on a file whose gates lack the condition; record runs/icg-shift-1.rst"
eq_engine-route-11,2026-12-23,ebae17c,eq_engine,route,0.0162,0,0.0038,0,,5004.7,32404,"working build of release 1.2's flow at 8 threads from the clock tree on (placement of make-signoff-6): hold buffers 1413 + 60 (release 1.1: 2558 + 136); DRT 14665 ... 0; ECO 13 setup swaps, no delay cell, no DRT-1231"
eq_engine-views-1,2026-12-23,ebae17c,eq_engine,handoff,,,,,,,,"make -j 6 build/handoff/eq_engine/view_check.txt on eq_engine-route-11 with signoff run --only parasitics: the delivered pair a corner; view check PASS at every corner, least safe 0.8 ps (res_data[36] late, probe, SS)"
eq_engine-signoff-12,2026-12-23,ebae17c,eq_engine,signoff,0.01624,0,0.003761,,0,5004.7,34653,"signoff run -j 4 on eq_engine-route-11: SIGNOFF PASS eq_engine (30 passed; not applicable: frozen, antenna, rebuilt, levels); record 15 of 15; 21.07 mW; clock skew 48.2 ps"
ci-rehearsal-12,2026-12-23,ebae17c,both,ci,,,,,,,,"'.ci/run' in a clean clone with an empty HOME and NUM_CORES=3 CI_SIGNOFF_CORES=2, beside leshan_eq-route-10 (10 threads) and eq_engine-signoff-12 (-j 4): exit 0 in 29.9 min (07:39 to 08:09 UTC); view self-test PASS; lock N/A (no lock beside the clone), design, bench, coverage, mutants PASS at both levels; floorplan checks pass; early sign-offs PARTIAL (4 passed each), the top's with the depth_derates note"
leshan_eq-cts-13,2026-12-23,650fb06+,leshan_eq,grt,0.0991,0,0.0048,0,,,12508,"leshan_eq-route-10's placed top with the kit's HB delay cells allowed for hold repair only (flow/leshan_eq/hold_cells.tcl: setup repair, then hold repair with */HB*xp67_ASAP7_75t_* allowed, after the tree and at global route): hold cells 568 at CTS and 216 at GRT (784; reference rerun 1602 + 268), all HB4xp67_ASAP7_75t_R, 80.0 um2 against 136.4; ADC inputs 628 (1657); setup SS +99.1 ps (+90.8), hold FF +4.8 ps (+6.1); overflow 0; pin_access on 5_1_grt.odb 0 pins without an access point; kept; record runs/leshan_eq-cts-13.rst"
