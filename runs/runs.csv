run,date UTC,RTL,shadow entries,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,router DRC,cell area um2,cells,utilisation %,SLVT %,record
1,2026-12-20 05:03,RTL of 04:50 (register port open),64,placement (tree trial),+39.7 ideal,0,+6.5 (tree trial),1 track,n/a,n/a,73500,64.5,9.1,run01_first_placement.rst
3,2026-12-20 05:30,RTL of 05:15,64,detailed route,-72.0,-4564,-8.8,0 at end,0,n/a,79940,65.9,14.7,run03_first_route.rst
4,2026-12-20 05:52,RTL of 05:26,64,detailed route + sign-off subset,+9.3 (sign-off),0,+9.8 (sign-off),52 before last passes,0,10810,78171,65.6,14.3,run04_signoff_trial.rst
5,2026-12-20 06:11,RTL of 05:44,64,GDS,+1.6,0,+10.6,0 at end,0,n/a,77245,66.1,14.9,
6,2026-12-20 06:45,RTL of 06:07,64,detailed route,+16.0,0,+6.7,0 at end,3,n/a,n/a,67.1,n/a,run07_electrical.rst
7,2026-12-20 07:13,RTL of 06:35,64,detailed route + sign-off subset,+43.8,0,+7.2,0 at end,0,n/a,82427,65.8,12.9,run07_electrical.rst
8,2026-12-20 07:45,35000c3 (frozen),80,GDS,+47.9,0,+6.0,0 at end,0,12626.0,91543,65.89,12.1,run08_freeze.rst
9,2026-12-20 07:55,35000c3 (frozen) + frozen outline,80,GDS + whole sign-off,+17.1,0,+6.3,0,0,see record,91538,65.75,12.9,run09_signoff.rst
10,2026-12-20 11:30,3adb593 (frozen RTL) + 2:1 die + M7 grid straps,80,GDS + drc check,+52.4,0,+6.0,0,0,12714.3,91599,66.08,15.73,run10_die_and_grid.rst
11,2026-12-20 11:52,9483840 (N1/R3/B2 RTL) on the flow of run 10,80,GDS + sign-off subsets,+37.8,0,+10.2,0,0,12747.4,93505,66.15,15.82,run11_rtl_fixes.rst
12,2026-12-20 13:17,d9d4a3b (clean clone; RTL 9483840; no output-to-output arc cells),80,GDS + make signoff: SIGNOFF PASS,+40.7 (sign-off),0,+9.7 (sign-off),0,0,12712.9,90257,66.25,16.78,run12_signoff.rst
12r,2026-12-20 14:47,b86942e (same clone and layout as run 12),80,make signoff --release: SIGNOFF PASS,+40.7 (sign-off),0,+9.7 (sign-off),0,0,12712.9,90257,66.25,16.78,release_1.0.rst
13a,2026-12-20 18:49,1.0 RTL with eco/rtl.patch; first ECO on the routed database of run 12,80,ECO to GDS + frozen check,+47.1 (ECO stage),0,+10.1 (ECO stage),0,0,n/a,n/a,66.31,n/a,run13_eco.rst
13b,2026-12-20 19:14,as 13a; timing reports of the patched registers,80,ECO to GDS + own checks + hand-off (scan view failed),+47.6 (ECO stage),0,+10.1 (ECO stage),0,0,n/a,n/a,66.31,16.77,run13_eco.rst
13c,2026-12-20 19:37,b5b8edb (new flip-flops named with escaped brackets); sign-off at bcb2cc9,80,ECO to GDS + hand-off + own checks + whole sign-off of tcf_eco1: SIGNOFF PASS,+40.8 (sign-off),0,+9.6 (sign-off),0,0,12741.0,90489,66.31,16.77,run13_eco.rst
13r,2026-12-20 22:37,39952ad (clean clone; layout of run 13c),80,make signoff: tcf SIGNOFF PASS and tcf_eco1 --release SIGNOFF PASS,+40.8 (sign-off),0,+9.6 (sign-off),0,0,12741.0,90489,66.31,16.77,release_1.1.rst
14,2026-12-21 00:12,1.1 RTL of run 13c; bench with stalled and wrap reads of CHAINED,80,"sign-off of the 1.1 bench (lock, design, bench, coverage, mutants, gatesim, faults): 7 passed; wrap run and its self-test pass",n/a (layout of 13c),n/a,n/a (layout of 13c),n/a,n/a,n/a,n/a,n/a,n/a,run14_chained_reads.rst
15a,2026-12-21 01:34,1.1 RTL of run 13c; bench with the four-edge power-up of the register port,80,"timed gate-level runs of the routed 1.1 netlist (SDF, max delays): TT 11 of 12 (calls fails, finding T2), FF 12 of 12, SS 12 of 12; SS with the one-edge pulse 1 of 12 (finding T1)",+168.9 (TT SDF run; no derates),n/a,+17.5 (TT SDF run; no derates),n/a,n/a,n/a,n/a,n/a,n/a,run15_timed_sim.rst
15b,2026-12-21 02:00,1.1 RTL of run 13c; bench of 15a with the bank-conflict monitor sampling at the rising edge,80,"timed gate-level runs: TT, FF and SS 12 of 12 each; sign-off of the bench (7 checks) and power and IR drop pass on tcf_eco1",+168.9 (TT SDF run; no derates),n/a,+17.5 (TT SDF run; no derates),n/a,n/a,n/a,n/a,n/a,n/a,run15_timed_sim.rst
15r,2026-12-21 04:12,2e5ed55 (clean clone; layouts of runs 12 and 13c; bench of 15b),80,"make signoff: tcf SIGNOFF PASS (30 passed), tcf_eco1 SIGNOFF PASS (31 passed), own scripts passing, 89 min",+40.8 (sign-off),0,+9.6 (sign-off),0,0,12741.0,90489,66.31,16.77,run15_timed_sim.rst
16a,2026-12-21 08:20,1.1 netlist (eco1 synthesis); compact outline; channel 7.344 um; pins along whole edges,80,GDS; floorplan check failed on one pin,+26.2 (flow),0,+9.2 (flow),0,0,12867.9 (flow; taps in),92677 (flow),74.59,15.61,run16_compact.rst
16b,2026-12-21 08:14,as 16a; channel 6.72 um,80,placement + global route (band trial),-1.2 ideal,n/a,n/a,0,n/a,12231.2 (flow; taps in),n/a,73.06,n/a,run16_compact.rst
16c,2026-12-21 08:14,as 16a; channel 6.0 um,80,placement + global route (band trial),+39.6 ideal,n/a,n/a,0,n/a,12237.6 (flow; taps in),n/a,73.08,n/a,run16_compact.rst
16d,2026-12-21 10:10,d227f0e (pins by group; layout of release 2.0); sign-off at d227f0e,80,GDS + hand-off + own checks + whole sign-off of tcf_compact --record: SIGNOFF PASS,+24.6 (sign-off),0,+8.8 (sign-off),0,0,12879.9,91326,74.77,16.23,run16_compact.rst
16r,2026-12-21 14:38,"042a877 (clean clone; layouts of runs 12, 13c and 16d)",80,"make signoff: tcf_compact --release SIGNOFF PASS (31 passed) beside tcf SIGNOFF PASS (31 passed), then tcf_eco1 SIGNOFF PASS (32 passed); own scripts passing on all three; 1.0, 1.1 and 2.0 databases rebuilt to their sums",+24.6 (sign-off),0,+8.8 (sign-off),0,0,12879.9,91326,74.77,16.23,release_2.0.rst
17,2026-12-21 17:40,"042a877 (routed DEFs of runs 12, 13c and 16d, as the release run of 2.0 rebuilt them)",80,"reading of the routed layouts only: wire by net class, layer, region and span, and unit cell area by region; no layout run",n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,run17_layout_compare.rst
18,2026-12-22 07:11,"1e5aef9 (ECO of revision 2.1 on the routed 2.0 database of run 16d); sign-off at 904e0d6",80,"ECO + hand-off + own checks + whole sign-off of tcf_compact_eco1 --record: SIGNOFF PASS (31 passed); 13 cells added, 3 removed, 0 resized or moved, 66 nets rerouted",+23.9 (sign-off),0,+8.8 (sign-off),0,0,12881.5,91336,74.78,16.22,run18_reset_repair.rst
