run,record,netlist_cells,core_um,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,slvt_pct,minutes,result
1,01_first_synthesis,,,synth,,,,,,,,,0.1,slang stopped at its unroll limit in pdec_psum
2,01_first_synthesis,102711,218.70 x 145.80,place,,,,,,15222,47.7,,45.7,timing-driven placement; 35 of the minutes in placement
3,02_placement,83054,218.70 x 145.80,repair,-9.8,-15.5,30.1,,,13868,42.7,3.3,13.0,scan_en net left unbuffered (slew 56 ns)
4,02_placement,83054,218.70 x 145.80,repair,-9.8,-17.5,28.2,0,,13913,42.7,3.3,9.1,scan_en and test_mode freed for repair
5,03_floorplan_check,86729,206.55 x 137.70,place,,,,,,14105,49.6,,17.1,ci-flow failed on utilization after the RTL grew
6,03_floorplan_check,86969,209.79 x 139.86,repair,-0.9,-1.6,30.0,0,,14470,47.9,1.1,21.6,outline derived again; four slew misses up to 10 ps
7,02_placement,86521,209.79 x 139.86,repair,-1.0,-1.8,31.6,0,,14438,47.9,1.4,20.1,free test_mode let core_rst_n reach llr_ready (-8.5 ps); slew 11 ps over after detailed placement
8,02_placement,85388,209.79 x 139.86,repair,-0.6,-0.6,27.9,0,,14321,47.3,1.0,26.1,test_mode held for timing repair; slew margin 10%; no slew or capacitance miss
9,03_floorplan_check,83308,209.79 x 139.86,repair,-0.9,-2.3,26.4,0,,14107,46.8,1.1,21.2,chain ends fixed; utilization below 47% after the RTL shrank
10,03_floorplan_check,84088,207.36 x 138.24,repair,-2.7,-9.0,29.5,0,,14221,48.2,0.7,21.0,outline derived again; ci-flow checks pass (check 5.0 min)
11,04_first_full_pass,89353,207.36 x 138.24,cts,9.1,0.0,14.0,,,,48.2,1.0,16.0,first tree on the run 10 placement; superseded by the scan_out fix
12,04_first_full_pass,89543,207.36 x 138.24,route,-25.2,-480.1,10.0,0,,,,,50.0,trial on run 11: global route 0 overflow; stopped at filler placement (DPL-0050)
13,04_first_full_pass,86183,207.36 x 138.24,repair,0.0,0.0,,0,,,48.2,0.8,15.0,scan_out tie removed; die 213.84 x 142.56 (1.5:1)
14,04_first_full_pass,89353,207.36 x 138.24,cts,8.4,0.0,14.8,,,,,1.0,11.0,core_clk register spread 46.6 ps; SRAM pins within 42.9 ps of the register mean
15,04_first_full_pass,89639,207.36 x 138.24,route,-0.9,-0.9,10.2,0,,,,1.3,27.0,global route from -116.2 ps before repair
16,04_first_full_pass,89639,207.36 x 138.24,droute,,,,0,0,14230,,1.3,74.0,0 router violations after 8 iterations; 0 antenna violations; GDS streamed
17,04_first_full_pass,89872,207.36 x 138.24,eco,20.1,0.0,10.0,,,,,,39.0,repair on extracted parasitics from -78.8 ps; 931 cells changed; stopped in detailed routing (3.78 million violations)
18,04_first_full_pass,89639,207.36 x 138.24,signoff,-78.8,-6557.7,-8.8,0,0,10866,51.2,1.3,31.0,whole sign-off run on run 16: SIGNOFF OPEN with the items in signoff/pending
19,04_first_full_pass,89872,207.36 x 138.24,eco,20.1,0.0,10.0,,,,,,30.0,as run 17 with the guides of untouched nets cleared; stopped at 1.71 million violations in the first routing iteration
20,09_closure,83794,207.36 x 138.24,synth,,,,,,,,,6.0,memories mapped to flops before synthesis; register names follow the RTL (chain_c[1][0])
21,09_closure,86399,207.36 x 138.24,pdn,,,,,,,,,,macro grid of M5 and M6 only; banks 0 and 1 and the commit memory left unconnected (PSM-0069)
22,09_closure,86399,207.36 x 138.24,repair,10.1,0.0,,,,14356,48.4,,,ABC buffers kept; correlated wire model
23,09_closure,89353,207.36 x 138.24,cts,1.2,0.0,15.0,,,,,,,as run 22; core_clk register spread 98.2 ps at the estimate
24,09_closure,90011,207.36 x 138.24,route,-2.5,-4.5,10.0,0,,,,,,"as run 23; -104.2 ps before repair; 984,621 um of wire"
25,09_closure,81797,207.36 x 138.24,repair,10.5,0.0,,,,14418,46.1,,,"ABC buffers removed at the floorplan (8,417 cells) with the first fitted wire model and the core grid only; HPWL 469,649 against 639,617 um"
26,09_closure,,207.36 x 138.24,route,19.8,0.0,10.1,0,,,,,,"as run 25; -42.7 ps before repair; 820,094 um of wire"
27,09_closure,,207.36 x 138.24,cts,,,,,,,,,,tree built without -balance_levels: the same tree and the same 98.2 ps spread; the option was dropped
28,09_closure,81797,207.36 x 138.24,repair,4.7,0.0,29.4,,,14418,48.4,,11.0,"ABC buffers removed, final wire model and grid; 17 pins of one constant NOR2x1 at 550 ps slew"
29,09_closure,85796,207.36 x 138.24,cts,2.1,0.0,13.5,,,,,,20.0,"242 leaf-balancing BUFx4; core_clk register spread 61.9 to 35.6 ps at the estimate, SRAM offset 48.3 to 37.1 ps"
30,09_closure,86189,207.36 x 138.24,route,1.2,0.0,10.1,0,,,,,33.0,"-44.9 ps before repair; repair aimed at +30 ps and stopped at +2.9; 820,720 um of wire; two constant gates replaced by ties"
31,09_closure,86189,207.36 x 138.24,droute,,,,0,10498,,,,110.0,"stopped after three iterations (43,772, 11,669 and 10,498 violations); the trunk rule's double width is not in the width tables of M4 to M7 (1,789 Rect Only on M4 and M5)"
32,09_closure,86189,207.36 x 138.24,droute,,,,0,0,,,,78.0,"trunk rule at layer width: 36,892, 8,520, 7,029, 178, 2 and 0 violations in six iterations on 14 threads (70 minutes of routing); 665,653 um of wire; 0 antenna violations"
33,09_closure,86189,207.36 x 138.24,signoff,-99.0,-10150.0,-2.9,0,0,11173,52.3,,38.0,"whole sign-off run on run 32 before the ECO: SIGNOFF FAIL (gatesim on the synthesized netlist, slack, electrical, stale ir row, record); IR 2.43%"
34,09_closure,86245,207.36 x 138.24,eco,20.1,0.0,10.0,,,,,,24.0,"repair on the extracted parasitics from -99.0 ps (-76.2 ps with the tree back to LVT); 56 added, 263 resized, 25 moved; detailed route stopped on DRT-1231 at sums[3][30]/SE"
35,09_closure,86245,207.36 x 138.24,eco,20.1,0.0,10.0,,,,,,,"as run 34 with the nets beside the changed cells rerouted too (7,806 nets); 34,445 violations at 80% of the first routing iteration after 23 minutes, when it was stopped"
36,10_eco_round,86251,207.36 x 138.24,eco,-53.1,-576.8,9.99,,0,,,,85.0,"ECO on run 32 routed in sessions of its own: the first attempt stopped on DRT-1231 at sums[3][30]/SE, the second (net6187 taken out) routed 381 nets to 0 violations in 34 minutes on 12 threads; repair had estimated +20.1 ps; 104 slew violators at SS, HB1xp67 taken as slew buffers"
37,10_eco_round,86383,207.36 x 138.24,eco,-59.9,-633.6,8.90,,0,,,,130.0,"as run 36 with delay cells for hold only and the block estimated from placement under the extracted wires: 126 slew buffers on 77 nets, repair estimated +20.1 ps (8 resizes took the estimate from -76.2 to -21.0 ps); 510 nets routed to 0 violations at the second attempt; 82 slew violators at SS"
38,10_eco_round,86379,207.36 x 138.24,droute,25.1,0.0,10.0,0,0,,,,225.0,"new synthesis (RTL registers kept, 6,598 flops) and the commit memory gated in reset; repair at global route reached +30.0 ps and +25.1 ps after the last design repair, 821,152 um; detailed route 37,374, 8,036, 6,914, 250, 21, 2 and 0 violations on 8 threads (2 h 25 min), 665,884 um"
39,10_eco_round,86379,207.36 x 138.24,signoff,-76.0,-3388.0,6.5,0,0,11199,52.4,,47.0,"whole sign-off run on run 38 before the ECO: SIGNOFF FAIL on setup at SS (144 endpoints) and slew at TT and FF (21 and 50 pins); rtl, gatesim, shift hold and SS slew now pass and fail only on their stale pending rows; IR 2.43%, 77.6 mW"
40,10_eco_round,86623,207.36 x 138.24,eco,-26.3,-561.3,9.96,,0,,,,100.0,"ECO on run 38 with changed nets judged at 1.3 times the wire RC: 244 added, 167 resized, 28 moved, 20 shift-mode delay cells; 596 nets routed to 0 violations at the first attempt; extracted: 0 slew violators at SS, 28 at FF; not judged by sign-off"
41,11_release,86379,207.36 x 138.24,droute,25.1,0.0,10.0,0,0,,,,59.0,"release build from an empty folder on 14 threads: every figure as in run 38 (route stage +25.10 ps, detailed route 37,374 to 0 violations in 28 minutes, 665,884 um, 1,087,269 vias); clock check on its extraction: core_clk spread 59.4 ps, SRAM offset 32.9 ps"
42,11_release,86662,207.36 x 138.24,eco,-8.3,-52.7,-9.4,,0,,,,37.0,"ECO with setup rounds on re-read extracted wires (re-read -21.1, -9.9, -6.0, -5.8 ps): 283 added, 426 resized, 48 moved, 692 nets routed to 0 violations; its first repair_design rebuilt 78 nets, whose new trees missed slew at FF (28 pins) and split an input net (hold -9.4 ps); not signed off"
43,11_release,86625,207.36 x 138.24,eco,29.6,0.0,9.95,,0,11230,52.5,2.8,35.0,"ECO with load splits in place of repair_design and a margin that grows to 40 ps (re-read -21.1, -9.2, +5.3, +6.8, +6.4 ps): 246 added, 693 resized, 78 moved, 806 nets routed to 0 violations in 12 minutes; extracted: no slew or capacitance violator; no second round needed"
44,11_release,86625,207.36 x 138.24,signoff,29.6,0.0,9.95,0,0,11230,52.5,2.8,21.0,"sign-off of the ECO database in make signoff: SIGNOFF FAIL only on five stale pending rows (setup at SS, slew at TT and FF), every check passing; IR 2.43%, 77.7 mW, clock skew 60.1 ps by sign-off"
45,11_release,86625,207.36 x 138.24,signoff,29.6,0.0,9.95,0,0,11230,52.5,2.8,22.0,"the same sign-off run on the same database with the stale pending rows removed: SIGNOFF PASS, 28 checks passed; figures recorded in runs/signoff.csv"
46,11_release,88497,207.36 x 138.24,eco,-3.4,-3.4,-7.48,,0,11384,53.0,,75.0,"kit-update ECO, first round, beside run 44: +13.1 ps at SS with the updated rules before it (cost 16.4 ps); 2,016 banned instances (743 Vt swaps, 1,273 rebuilt with an inverter, 1,153 in place); 1,872 added, 2,885 resized, 269 moved; 7,956 nets routed to 0 violations at the second attempt (DRT-1231 at even_word[3][59]/SE in the first)"
47,11_release,88497,207.36 x 138.24,signoff,-3.4,-3.4,-7.6,,0,11384,53.0,,12.0,"kit ECO sign-off on run 46: SIGNOFF FAIL on slack (setup SS -3.4 ps on one endpoint; hold -7.5/-6.5/-7.6 ps on hwdata[16] input paths); 0 banned cells left, 99.69% kept in place"
48,11_release,88539,207.36 x 138.24,eco,-3.4,-4.0,10.1,,0,11391,53.0,2.5,28.0,"kit ECO second round on run 46's result: re-read +32.8 ps after one setup round; 42 hold cells added, 4 resized; 65 nets routed to 0 violations; extracted: setup -3.41 ps, hold +14.4 and +10.1 ps"
49,11_release,88539,207.36 x 138.24,signoff,-3.4,-4.0,10.1,,0,11391,53.0,2.5,12.0,"kit ECO sign-off on run 48: SIGNOFF OPEN, 28 passed, setup at SS -3.4 ps on 2 endpoints open; hold, slew, IR 2.43%, DRC, LVS and the frozen edge pass; 0 banned, 99.69% kept"
50,12_closing_rounds,86426,207.36 x 138.24,droute,29.46,0.0,9.57,0,0,,,,60.0,"synthesis to detailed routing from an empty build folder (make repair, make droute) on 14 threads with the leaf window of 20 ps: 659 delay buffers; route-stage estimate +29.46/+9.57 ps; droute 37,797 to 0 violations, 666,029 um, 1,086,000 vias; own clock check on the extraction 52.9 ps (was 59.4)"
51,12_closing_rounds,86593,207.36 x 138.24,eco,22.20,0.0,10.16,,0,11228,52.5,2.8,37.0,"timing ECO in make signoff: -89.91 ps before; rounds re-read -26.64 then +24.28 ps with changed nets estimated; 167 added, 407 resized, 56 moved; route stopped once on DRT-1231 at an SE pin (5.6 min), second attempt 12.5 min; extracted +22.20/+21.60/+10.16 ps, closing round no swap; spread 53.1 ps"
52,12_closing_rounds,86593,207.36 x 138.24,signoff,22.2,0.0,10.16,0,0,11228,52.5,2.8,20.0,"frozen block's sign-off beside the kit ECO: SIGNOFF PASS, 28 passed; setup SS/TT/FF +22.2/+283.5/+407.4 ps; hold +21.6/+16.8/+10.2 ps; IR 2.43%; 77.8 mW; sign-off skew 53.1 ps"
53,12_closing_rounds,88133,207.36 x 138.24,eco,19.32,0.0,10.01,,0,11335,52.8,2.4,148.0,"kit ECO: start -1.53 ps (cost 23.7 ps); 2,011 banned replaced; round 1 re-read +21.04 ps, routed at the third attempt (DRT-1231 at an SE and a D pin, 56 min lost), extracted -29.97 ps with 52 slew misses on one rerouted net, closing round +11.86 ps; round 2 (3 added, 2 resized, 11,705 M2-pin nets rerouted at the first attempt in 23 min): +19.32/+22.06/+10.01 ps, no slew miss; spread 54.3 ps"
54,12_closing_rounds,88133,207.36 x 138.24,signoff,19.3,0.0,10.01,0,0,11335,52.8,2.4,19.0,"kit ECO sign-off, run by hand: every check passed but the stale pending row of release 1.0 (SIGNOFF FAIL on that row alone)"
55,12_closing_rounds,88133,207.36 x 138.24,signoff,19.3,0.0,10.01,0,0,11335,52.8,2.4,19.0,"the same with signoff/pending empty and the goal on cells moved or removed as a share of the frozen block (0.28%): SIGNOFF PASS, 29 passed; figures recorded in runs/signoff.csv"
56,12_closing_rounds,86593,207.36 x 138.24,signoff,22.2,0.0,10.16,0,0,11228,52.5,2.8,21.0,"signoff run --release on the frozen block (run 51 database), pending list empty: SIGNOFF PASS, 29 passed"
57,12_closing_rounds,88133,207.36 x 138.24,signoff,19.3,0.0,10.01,0,0,11335,52.8,2.4,22.0,"signoff run --release on the kit ECO (second round database), pending list empty: SIGNOFF PASS, 30 passed"
58,13_release_1_1,85969,207.36 x 138.24,droute,28.24,0.0,10.22,0,0,,,,60.4,"release run: make signoff from an empty build folder on 2e7669d (fast-forwarded to e3fbe38 at 17:30, keys unchanged), synthesis 83,253 cells, 606 delay buffers; route-stage estimate +28.24/+10.22 ps; droute 29,300 to 0 violations, 651,363 um"
59,13_release_1_1,86084,207.36 x 138.24,eco,11.55,0.0,8.40,,0,11135,,2.1,46.3,"timing ECO: -43.30 ps before; rounds re-read -7.44 then +10.91 ps; 115 added, 405 resized, 36 moved; 426 changed and 11,725 M2-pin nets routed at the first attempt (26.5 min); routed +4.21 ps, closing round 1 swap +11.55/+21.38/+8.40 ps; spread 47.3 ps"
60,13_release_1_1,86084,207.36 x 138.24,signoff,11.5,0.0,8.40,0,0,11135,,2.1,20.8,"frozen block's sign-off in make signoff beside the kit ECO: SIGNOFF PASS, 27 passed (lock not applicable outside the workspace); setup SS +11.5 ps, hold +21.4/+20.4/+8.4 ps; IR 2.42%; 77.7 mW"
61,13_release_1_1,87689,207.36 x 138.24,eco,13.53,0.0,9.78,,0,11250,,1.9,57.0,"kit ECO: start -10.30 ps (cost 21.9 ps); 1,780 banned replaced; rounds re-read -10.49 then +15.89 ps, prerouted +10.68 ps; 7,413 changed and 10,833 M2-pin nets routed at the first attempt (39 min); +13.53/+31.77/+9.78 ps, no closing swap, no second round; kept 99.69%; spread 49.3 ps"
62,13_release_1_1,87689,207.36 x 138.24,signoff,13.5,0.0,9.78,0,0,11250,,1.9,16.8,"kit ECO's sign-off in make signoff beside its views: SIGNOFF PASS, 28 passed (lock not applicable outside the workspace); goal 0.31% moved or removed; own checks pass"
63,13_release_1_1,86084,207.36 x 138.24,signoff,11.5,0.0,8.40,0,0,11135,,2.1,21.0,"signoff run --release on the frozen block from the workspace before its runs/signoff.csv held the release figures: SIGNOFF FAIL on record alone (wire length against the development build's), 28 passed"
64,13_release_1_1,86084,207.36 x 138.24,signoff,11.5,0.0,8.40,0,0,11135,,2.1,19.0,"signoff run --release on the frozen block with the release run's runs/signoff.csv: SIGNOFF PASS, 29 passed, lock compared"
65,13_release_1_1,87689,207.36 x 138.24,signoff,13.5,0.0,9.78,0,0,11250,,1.9,19.0,"signoff run --release on the kit ECO beside run 64: SIGNOFF PASS, 30 passed, lock compared"
