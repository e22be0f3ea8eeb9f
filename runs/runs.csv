run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
stub_place_1,stand-in core,place,-8.56,-24.57,-0.48,,,,17298,5b8e851+
stub_place_2,stand-in core,place,0.52,0.00,-0.43,,,261373,17298,5b8e851+
full_synth_1,LANES=6,synth,,,,,,1200851,89021,5b8e851+
full_floorplan_1,LANES=6,floorplan,,,,,,1325744,88452,e72b516+
full_place_td_1,LANES=6,global place (stopped in the resizer),,,,,,,88452,e72b516+
full_place_wl_1,LANES=6,place (wirelength-driven),-9.56,-13208.48,-0.60,,,1396961,88452,e72b516+
full_place_repair_1,LANES=6,place with repair_timing,-1.91,-970.63,,,,,88452,e72b516+
full_place_td_2,LANES=5,global place (stopped in the resizer),,,,,,,76244,e72b516+
full_place_2,LANES=5,place with repair_timing,-0.12,-1.69,-0.60,,,1313061,76434,e72b516+
full_place_3,LANES=5 with datapath clock gates,place with repair_timing,-0.61,-5.09,-0.63,,,1305827,76129,00797d9+
full_place_3_shift,LANES=5 with datapath clock gates,place (shift mode read afterwards),1.03,0.00,-0.63,,,1305827,76129,00797d9+
full_place_4,LANES=5 with datapath clock gates,place with repair_timing and rebuffer chains removed,-0.00,-0.01,-0.63,,,1305827,76129,00797d9+
lanes_5_synth,LANES=5 before clock gates,synth,,,,,,1156223,84904,fd8be62+
lanes_7_synth,LANES=7 before clock gates,synth,,,,,,1232927,92717,fd8be62+
cts_trial_1,frozen RTL not yet; stock tree below a 7-buffer trunk,clock tree (no repair),,,,,,,,25b7716+
cts_trial_2,gate copies and branch balancing,clock tree with repair,-0.81,-0.99,-2.90,,,,,25b7716+
grt_trial_1,Metal2/Metal3 derated 0.65/0.5; tie net and scan enable unbuffered,global route (stopped after 20 extra iterations),,,,not converged,,,,3d294c7
full_place_5,frozen RTL; a tie cell per tied pin,place with repair_timing,-0.02,-0.22,-0.58,,,1380415,76663,e070411
full_cts_5,frozen RTL,clock tree with repair,-0.04,-0.11,-2.57,,,1589338,76663,e070411
grt_quick_5,supply via stacks 6 um wide,global route (3 congestion iterations),,,,9056,,,76663,e070411
grt_quick_6,supply via stacks two cuts wide,global route (3 congestion iterations),,,,7638,,,76663,e2ab390
grt_6,supply via stacks two cuts wide,global route (stopped after 31 extra iterations),,,,not converged,,,76663,e2ab390
full_place_6,frozen RTL; coefficient pin registers in their channels,place with repair_timing,0.02,0.00,-0.58,,,1378158,76663,581b28c
full_cts_6,frozen RTL,clock tree with repair,-0.05,-0.07,-2.57,,,1579482,76663,581b28c
full_grt_6,derating 0.3/0.2/0.1/0.1,global route (50 iterations),-6.50,-1797.10,-2.81,453,,,76663,6b32752
full_drt_6,fill before routing,detailed route (0 router violations in 49 min; stopped in antenna repair: 804 diodes refused),,,,,0,,76663,6b32752
power_estimate_1,placement of 25b7716; typical corner; placement parasitics,supply drop and current density (own analyze_power_grid run),,,,,,,,25b7716
full_place_7,frozen RTL; coefficient channels 150 um,place with repair_timing,-0.02,-0.02,-0.55,,,1380735,76663,b8a4b5b+
full_cts_7,frozen RTL; channel tap buffers,clock tree with repair,-0.52,-1.57,0.02,,,1586245,76663,b8a4b5b+
grt_7,derating 0.3/0.2/0.1/0.1; no repair at global route,global route (no extra iterations; 8 min),-4.36,-1061.33,-0.43,0,,,76663,b8a4b5b+
grt_8,repair on the global route's parasitics,global route (stopped in the incremental route: GRT-0228 after optimize_mirroring),0.00,0.00,0.05,,,,76663,522dd9b+
grt_9,repair without mirroring,global route (stopped in the incremental route: GRT-0116 on its overflow),0.00,0.00,0.05,,,,76663,522dd9b+
grt_10,repair on the global route's parasitics; incremental route allowed to end with congestion,global route with repair,-0.72,-50.11,0.00,0,,,76663,522dd9b+
full_drt_7,150 um channels; repair at global route,detailed route (0 router violations in 59 min; antenna repair then left 27 nets; second route 0 violations),,,,,0,,76663,e4e57e6
routed_fill_1,detailed route checkpoint with fill; no antenna repair; no ECO,whole sign-off (pin-timed ports; nets renamed apart from cells),-5.13,-1033,-0.23,0,,,76663,e4e57e6+
trial_rows_grt,rows floorplan; fitted parasitics; propagated clocks,global route with repair (rerun with -skip_buffer_removal after GRT-0228),-1.24,-182.75,0.03,0,,,76663,49479be
trial_channels_grt,channel floorplan; fitted parasitics; propagated clocks,global route with repair,-2.15,-189.21,0.00,0,,,76663,49479be
trial_rows_drt,rows floorplan,first detailed route (103 min at 8 threads beside a second run); extracted at slow,-0.894,-126.3,-0.038,,0,,76663,49479be
trial_channels_drt,channel floorplan,first detailed route (107 min); extracted at slow; antenna repair stopped with GRT-0183,-2.044,-113.0,-0.053,,0,,76663,49479be
grt_nobuf_1,rows trial placement; repair without buffering or buffer removal,global route with repair,-0.93,-88.03,0.04,0,,,76663,49479be+
rows_r1,rows trial routed with the routing stage's diodes; no ECO,whole sign-off (SIGNOFF FAIL; drc one off-grid rule),-0.907,-151.1,-0.172,,0,,76663,f676cbd+
full_place_8,reset tree not yet; chains taken out and repaired by sizing only,place,-1.97,-516.22,-0.62,,,,76663,67901f2
full_grt_8,reset tree; chains re-buffered at placement; diodes at global route,global route (257+23+6 diodes; full reroute),-1.12,-321.43,0.03,0,,,76663,518f566
full_cts_9,reset tree; fanout guard in the clock lift,clock-tree repair (legalization after hold repair spread 980 new buffers),-1.43,-213.86,0.04,,,,76663,e4216ff
cts_sized_trial,full_cts_9 database; one sizing-only repair after legalization,clock-tree repair,-0.089,-1.8,,,,,76663,scratch
full_cts_10,sizing-only repair after legalization,clock-tree repair,-0.26,-4.55,0.04,,,,76663,55fdadc
full_grt_10a,layer derating 0.65/0.5/0.15/0.15 (17 extra iterations),global route before repair,-5.59,,-0.29,0,,,76663,55fdadc
grt_derating_old,full_cts_10 database; derating 0.3/0.2/0.1/0.1,global route before repair (scratch),-1.24,-785.78,,0,,,76663,scratch
full_grt_10,derating 0.3/0.2/0.1/0.1; repair by sizing; diodes,global route,-1.69,-420.51,0.05,0,,,76663,0b71c85
eco_rows_1,rows_r1 routed database; one ECO round (hold from the repair session; no clock step),ECO round with detailed route (44 min),-1.244,,0.045,,0,,76663,scratch
full_drt_10,derating 0.3/0.2/0.1/0.1; 12 threads,first detailed route (120 min; 22 passes; plateau at 12 violations for 5 passes),,,,,0,,76663,0b71c85
full_10_eco_1,full_10 routed database; ECO round (no clock step; 76 weak-driver buffers; 530 nets changed),ECO round 1 detailed route stopped after 10 passes at about 250 violations,-1.153,,-0.501,,250,,76663,e1e05d2
full_10_eco_weak,full_10 routed database; ECO round with the clock step and weak-driver buffers (554 nets changed; 8 threads),ECO round (first route 20 passes; 128 min),-1.385,,0.035,,0,,76663,scratch
full_10_eco,full_10 routed database; ECO round with the clock step; no weak-driver buffers (521 nets changed; 6 threads),ECO round (first route 13 passes; 104 min),-1.118,,0.035,,0,,76663,2139f43
grt_steps_base,full_10 clock-tree database; global-route stage of 0b71c85 with slack after every step (3 threads),global route (full second route after the diodes),-1.69,-420.51,,0,,,76663,scratch
grt_steps_weak,full_10 clock-tree database; 61 weak-driver buffers; second sizing; diodes routed incrementally (3 threads),global route,-0.78,-91.86,0.04,0,,,76663,scratch
full_grt_11,full_10 clock-tree database; global-route stage of 43eb180 (39 weak-driver buffers; diodes routed incrementally; clock pad net at default width),global route,-0.80,-218.72,0.04,0,,,76663,43eb180
full_10_signoff,full_10 after its ECO round; make signoff from the final stage,whole sign-off (SIGNOFF FAIL; 22 passed; trunk opens; pad short),-1.118,-245.9,0.035,0,3,,76663,2139f43
full_10_patched,full_10 after its ECO round with clk_trunk_1_net; clk_trunk_2_net and clk_core routed again by hand,whole sign-off at 3 threads (SIGNOFF FAIL on stale pending rows only; 25 passed; setup open),-1.118,,0.013,0,,,76663,scratch
grt_steps_second,clock-tree database of full_10 and full_11; 48 fanout buffers sized; fresh estimate; 60 weak-driver buffers; sizing again after the incremental route (8 threads; 45 min),global route,-0.71,-35.30,0.04,0,,,76663,scratch
full_11_route,full_11 detailed route (global-route stage of 43eb180; 12 threads); extracted before the ECO round,detailed route (antennas: 5 nets left),-0.746,,-0.378,0,0,,76663,43eb180
full_11_eco,full_11 ECO round (417 nets changed; 3 trunk nets in pieces routed again; 6 threads; 140 min),ECO round,-0.698,,0.005,,0,,76663,b1de5e8
legalize_window,full_11 ECO round's placement; resized cells put back; neighbours within 20 um and two rows free,ECO legalization only (resized median 0 um; largest 17 um; 377 neighbours moved),,,,,,,76663,scratch
full_12_place,frozen RTL; global placement at target density 0.55 (0.65 before: -1.22 ns; TNS -108.57 on full_10 and full_11),place with repair_timing,-0.85,-9.68,-0.62,,,,76663,bd363dd
full_12_cts,full_12 clock tree with repair (full_10 and full_11: -0.26; TNS -4.55),clock tree with repair,-0.44,-20.45,0.04,,,,76663,bd363dd
full_12_grt,full_12 global-route stage of 963b987 (50 fanout buffers sized; 46 weak-driver buffers),global route,-0.76,-86.05,0.04,0,,,76663,963b987
full_11_signoff,full_11 after its ECO round; make signoff from the final stage (checkout of b1de5e8),whole sign-off (SIGNOFF FAIL; 22 passed; routing; drc; lvs and parasitics failed only on stale rows; 9 slew pins),-0.698,-185.3,0.005,0,0,,76663,b1de5e8
full_12_route,full_12 detailed route (12 threads beside the sign-off of full_11; 116 min); extracted before the ECO round,detailed route (12 passes to 0; 91 antenna nets took 175 diodes; 3 left for the ECO),-0.158,,-0.415,0,0,,76663,963b987
full_13_place,make signoff from a clean checkout with an empty build folder (synthesis 1.3 min; 76663 logic cells as frozen); placement 6 min,place with repair_timing (equal to full_12),-0.85,-9.68,-0.62,,,,76663,6d34c9a
full_13_cts,full_13 clock tree with repair (56 min),clock tree with repair (equal to full_12),-0.44,-20.45,0.04,,,,76663,6d34c9a
full_13_grt,full_13 global route (7 min),global route (equal to full_12),-0.76,-86.05,0.04,0,,,76663,6d34c9a
full_13_route,full_13 detailed route (12 threads; 93 min); extracted before the ECO round,detailed route (equal to full_12: 8 slew; 8 capacitance and 3 antenna nets for the ECO),-0.158,,-0.415,0,0,,76663,6d34c9a
full_13_eco_6d34c9a,full_13 ECO round 1 of the stage of 6d34c9a (12 threads; 76 min); 30 diode-only fanout nets buffered; stopped in round 2,ECO round 1 (hold; capacitance; antennas met; 1 slew pin),-0.632,,0.007,,0,,76663,6d34c9a
full_13_eco_f8897c0,full_13 ECO round 1 of the stage of f8897c0 (diode nets held; 514 nets changed; 12 threads; 34 min); round 2 stopped on 4 violations that three reroutes of their nets did not clear,ECO round 1 (hold; slew; capacitance; antennas; routing met),-0.264,,0.019,,0,,76663,f8897c0
full_13_eco_861fdb7_r1,full_13 ECO round 1 of the stage of 861fdb7 (42 of 49 setup misses given a later clock; 695 nets changed; 12 threads; 35 min); round 2 running,ECO round 1 (hold; slew; capacitance; antennas; routing met),-0.098,,0.030,,0,,76663,861fdb7
full_13_eco_861fdb7,full_13 ECO stage of 861fdb7: round 2 (7 of 12 setup misses given a later clock; 103 nets changed; 17 min); clean in its own measurement (func and shift; slow and fast),ECO stage (two rounds; setup; hold; slew; capacitance; antennas; routing met),0.001,0,0.030,,0,,76663,861fdb7
full_13_final_checks,full_13 final database of make signoff (ECO of 861fdb7); signoff --only design;parasitics;slack;electrical;clocks and scripts/clock_tree.sh on its parasitics; scan flush; four-state,partial sign-off (5 passed) and the project's clock; scan and four-state checks passed,0.0014,,0.030,,,,76663,3993696
full_13_release,full_13 release run of the sign-off command (--release; 12 threads; 2;204 s) on the make signoff build; views rebuilt at 40bbbf2 and read back 9 of 9,sign-off release (30 passed; SIGNOFF PASS),0.0014,0,0.030,0,0,1593695,76663,6387b7b
full_14_place,make signoff from a clean checkout of 3567809 with an empty build folder on a new machine (synthesis 1.4 min; 76663 logic cells as frozen); placement 7 min,place with repair_timing (equal to full_13),-0.85,-9.68,-0.62,,,,76663,3567809
full_14_cts,full_14 clock tree with repair (48 min),clock tree with repair (equal to full_13),-0.44,-20.45,0.04,,,,76663,3567809
full_14_grt,full_14 global route (6 min),global route (equal to full_13),-0.76,-86.05,0.04,0,,,76663,3567809
full_14_route,full_14 detailed route (12 threads; 80 min); extracted before the ECO round,detailed route (equal to full_13; 8 slew and 10 capacitance misses counting the ranked list; 3 antenna nets),-0.158,,-0.415,0,0,,76663,3567809
full_14_eco_3567809,full_14 ECO stage of 3567809 (two rounds; 51 min; 12 long wires buffered incl. two SRAM data outputs); stopped after round 2 with one setup miss,ECO stage (hold; slew; capacitance incl. ranked list; antennas; routing met; setup -1.2 ps),-0.001,-0.001,0.021,,0,,76663,3567809
full_14_signoff_2rounds,sign-off command on the two-round ECO layout of full_14 (make signoff of 3567809); stopped in drc once slack had failed,sign-off (20 checks passed; slack failed: u_core.u_estimator.scaled[20] -0.001206 ns),-0.0012,-0.0012,,,,,76663,3567809
full_14_eco_r3,full_14 ECO round 3 resumed from round 2's database (ECO_RESUME=2; da39048; 21 min); 1 register given a later clock; 6 nets and both clock trunk nets routed again,ECO stage (three rounds; setup; hold; slew; capacitance; antennas; routing met),0.001,0,0.022,,0,,76663,da39048
full_14_signoff,make signoff at da39048 from the final database of full_14 (ECO round 3 resumed); signoff --record (12 threads; 62 min) and the project's checks,sign-off (29 passed; SIGNOFF PASS) and scan flush; four-state; clock tree; power grid passed,0.0008,0,0.022,0,0,1593760,76663,da39048
full_14_release,full_14 release run of the sign-off command (--release; 12 threads; 2;218 s) on the make signoff build at c6b4f97; views of make signoff read back 9 of 9,sign-off release (30 passed; SIGNOFF PASS),0.0008,0,0.022,0,0,1593760,76663,c6b4f97
trial_12a,gated RTL of 9eea44a; frozen outline (abaaf80),place,-0.06,-0.17,-0.66,,,1062748,72319,abaaf80
trial_12b,gated RTL; SRAM wrapper cells at their pin's x (1533dee); argmin and lane registers in the southeast pocket,grt,-7.41,-102.82,-0.36,0,,1062748,72319,1533dee
trial_12c,gated RTL; pocket and band rows removed (fd296dc); clock tree legalization failed on 3 pin registers,place,-0.36,-2.83,-0.66,,,1062748,72319,fd296dc
trial_12d_cts,gated RTL; pocket rows beside the eastern coefficient SRAMs removed (8637c5b),cts,0.01,0.00,0.04,,,1062748,72319,8637c5b
trial_12d_grt,gated RTL; pocket rows beside the eastern coefficient SRAMs removed (8637c5b),grt,-0.51,-17.56,0.05,0,,1062748,72319,8637c5b
trial_12e_cts,trial_12d's placement; delay cells below gates with enable slack over 0.5 ns (d9c37d2); estimated core power 12.65 mW,cts,0.00,0.00,0.04,,,1062748,72319,d9c37d2
baseline_0d46b85,clean make signoff of 0d46b85 (release 1.1's sources) continued in its build folder after a session stop; ECO three rounds in one run (159 min),sign-off (SIGNOFF FAIL; 28 passed; slack failed by 0.000742 ns on one endpoint; 158 min),-0.0007,,0.0207,0,0,,76663,0d46b85
trial_12d_route,trial_12d routed (8637c5b); first detailed route 84.6 min; ECO round 0 measurement of a80b1b0,route (ECO round 0: 5 slew and 9 capacitance misses; 7 antenna nets),-0.020,,-0.596,0,0,1062748,72319,8637c5b
release_12_run,make signoff of d9c37d2 from a clean checkout with an empty build folder; at global route when recorded,grt,-0.55,-17.81,0.04,0,,1062748,72319,d9c37d2
full_15_a,release 1.2 with the function repairs (1f4161d); chain head pred_addr[1] resized by placement's repair_design lost its disabled SCD check,place (stopped),-7.80,-860.41,-0.66,,,1063945,72803,1f4161d
full_15_b,full_15_a with the SCD checks disabled again after each repair (74084fc); stopped in detailed routing for the CTRL read change,grt,-0.55,-30.98,0.04,0,,1063945,72803,74084fc
full_15,release 1.2 with the function repairs and the CTRL read (e7cfaaf); clock balancing fixed (4c26b1e); detailed routing started,grt,-1.13,-10.53,0.04,0,,1061706,72419,4c26b1e
full_15_eco1,full_15 after the ECO stage's round 1 (05cbc67); 4 clock branch shifts left undone on EST-0104,eco round 1 (21 min; 2 capacitance misses; 0 antenna nets),-0.734,,-0.024,0,0,1061706,72419,05cbc67
full_15_eco3,full_15 after the ECO stage's three rounds (05cbc67; rounds 16 and 14 min after round 1),eco round 3 (0 slew; 0 capacitance misses; 0 antenna nets),-0.622,,0.022,0,0,1061706,72419,05cbc67
full_16,make signoff of 178a669 from a clean checkout with an empty build folder (checkout moved to eb97314 before the ECO stage),grt,-0.82,-23.50,0.05,0,,1063780,72546,178a669
full_16_eco3,full_16 after the ECO stage's three rounds (eb97314; 23 + 7 + 7 min); 4 setup endpoints left,eco round 3 (0 slew; 0 capacitance misses; 0 antenna nets),-0.055,-0.160,0.023,0,0,1063780,72546,eb97314
full_16_eco4,full_16 ECO round 4 resumed from round 3 with the buffer run step (ECO_RESUME=3; 16 min); 1 setup endpoint left,eco round 4 (0 slew; 0 capacitance misses; 0 antenna nets),-0.050,,0.023,0,0,1063780,72546,eb97314+
trial_sklansky,full_16's RTL synthesized with Sklansky prefix adders (synth -extra-map); stopped at global route,grt,-0.42,-12.45,0.04,,,1067297,72905,eb97314+
full_16_eco5,full_16 ECO round 5 resumed from round 4 with the session repair margin of 0.08 ns (12 min); the register-file miss unchanged,eco round 5 (0 slew; 0 capacitance misses; 0 antenna nets),-0.033,,0.023,0,0,1063780,72546,eb97314+
full_16_eco6a,full_16 ECO round 6 first form (sized 12 small cells on the session's own worst paths to the measured endpoints; stopped in favour of naming the cells in the check sessions),eco round 6 (0 slew; 0 capacitance misses; 0 antenna nets),-0.051,,0.023,0,0,1063780,72546,eb97314+
full_16_eco6,full_16 ECO round 6 resumed from round 5 with the measured misses' buffers and inverters sized to 4 (dda5bfe; 23 min),eco round 6 (0 slew; 0 capacitance misses; 0 antenna nets),0.096,0.000,0.023,0,0,1063780,72546,dda5bfe
full_16_signoff,make signoff of dda5bfe from full_16's round 6 database: SIGNOFF PASS (29 passed; power 24.011 mW),signoff,0.096,0.000,0.023,0,0,1063780,72546,dda5bfe
full_16_release,release run of full_16 (signoff --release; 2142 s): SIGNOFF PASS (30 passed; record 21 of 21); views-check 9 of 9; make reports 130 figures,release,0.096,0.000,0.023,0,0,1063780,72546,7eb7120
full_17_grt,make signoff of a2169b2 from a clean checkout: global route (synthesis to global route repeat full_16),grt,-0.82,-23.50,0.05,0,,1063780,72546,a2169b2
full_17_eco1,full_17 ECO round 1 with the final form of the stage (25 min); clean at the 0.01 ns margin so the loop ended,eco round 1 (0 slew; 0 capacitance misses; 0 antenna nets),0.017,0.000,0.018,0,0,1063780,72546,a2169b2
full_17_signoff,make signoff of a2169b2 from a clean checkout (179 min in all): SIGNOFF PASS (29 passed; power 24.008 mW); project's checks pass,signoff,0.017,0.000,0.018,0,0,1063780,72546,a2169b2
full_17_release,release run of full_17 (signoff --release; 1713 s): SIGNOFF PASS (30 passed; record 21 of 21); views-check 9 of 9; make reports 130 figures,release,0.017,0.000,0.018,0,0,1063780,72546,8c5ba68
