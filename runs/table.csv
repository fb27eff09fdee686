run,date,rtl,stage,cells,cell_area_um2,utilization_pct,wns_func_ns,tns_func_ns,wns_mbist_ns,hold_ns,overflow,drc,wns_scan_ns,hold_func_fast_ns,hold_scan_fast_ns,figures_from,record
place-1,2026-12-22,first elaborating RTL,detailed placement,,,,-6.041,-45.941,-6.041,,,,,,,flow,place-1-scan-entry.rst
place-2,2026-12-22,first elaborating RTL,detailed placement,,,,-2.301,-53.613,-2.301,,,,,,,flow,place-2-slew.rst
place-3,2026-12-22,first elaborating RTL,detailed placement,,,,-1.172,-1.834,-1.172,,,,,,,flow,place-3-repair.rst
place-4,2026-12-22,first elaborating RTL,detailed placement,,,,0.956,0.000,0.956,,,,,,,flow,place-3-repair.rst
place-5,2026-12-22,first elaborating RTL,detailed placement,,773256,54.5,0.638,0.000,0.638,,,,,,,flow,place-3-repair.rst
place-6,2026-12-22,current RTL,detailed placement,48907,771795,54.5,1.030,0.000,1.030,,,,,,,flow,place-3-repair.rst
place-7,2026-12-22,48 channels,detailed placement,46576,736839,54.4,-0.004,-0.004,-0.004,,,,,,,flow,place-7-48-channels.rst
cts-1,2026-12-22,48 channels,clock tree and repair,48268,760538,,0.264,0.000,0.264,0.101,,,,,,flow,route-1-congestion.rst
grt-1,2026-12-22,48 channels,global route (congested 15% of die),49387,772323,,-0.644,-35.623,,0.029,15% of die over capacity,,,,,flow,route-1-congestion.rst
route-1,2026-12-22,48 channels,detailed route (not closed),49387,772323,,-3.147,-761.104,,0.082,,92642,,,,flow,route-1-congestion.rst
eco-1,2026-12-22,48 channels,routed ECO and final,50181,785036,,-2.973,,,0.105,,85209,,,,flow,route-1-congestion.rst
route-1,2026-12-22,48 channels,detailed route,133411,785036,52.6,-0.640,,,,24587,92642,,,,flow,route-1-congestion.rst
route-2,2026-12-22,ring read register added,detailed route,,741948,51.6,0.208,0.000,,-0.006,0,12,,,,flow,route-2-congestion.rst
route-3,2026-12-22,ring read register added,final,133333,749980,51.8,0.028,0.000,,0.080,0,0,,,,flow,route-2-congestion.rst
signoff-2,2026-12-22,route 3 rebuilt at 7c05b68,"sign-off, whole",46642,749991,51.2,0.603,0.000,0.603,0.283,0,89,-0.062,0.092,-0.579,sign-off,signoff-2.rst
route-4,2026-12-22,reset muxes (482906e),final,130998,741730,54.6,0.737,0.000,0.737,0.140,0,0,18.440,0.054,0.054,flow,signoff-3.rst
signoff-3,2026-12-22,reset muxes (482906e),"sign-off, whole",45698,741736,51.2,1.047,0.000,1.047,0.223,0,37,21.332,0.035,0.035,sign-off,signoff-3.rst
route-4-eco,2026-12-22,reset muxes (482906e),"final, ECO to 0.08 ns hold",131223,743590,54.7,0.737,0.000,0.737,0.281,0,0,,0.100,,flow,signoff-3.rst
signoff-4,2026-12-22,reset muxes (482906e) and dense fill (afbe02a),"sign-off, whole",45951,743596,51.2,1.051,0.000,1.051,0.322,0,0,21.332,0.066,0.066,sign-off,signoff-4.rst
signoff-5,2026-12-22,spare cells and one Liberty (ec5aa17),"sign-off, whole",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.457,0.110,0.110,sign-off,signoff-5.rst
signoff-6,2026-12-23,antenna-aware memory LEF (765b15a),"sign-off, whole, recorded",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.457,0.110,0.110,sign-off,release-1.1.rst
release-1.1,2026-12-23,release 1.1 (b1ae8ed),"make signoff and signoff-release, clean clone",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.456,0.110,0.110,sign-off,release-1.1.rst
release-1.2,2026-12-23,release 1.2 (166f300),"make signoff and make atpg, clean clones",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.456,0.110,0.110,sign-off,release-1.2.rst
synth-64,2026-12-23,64 channels (ff8e180),trial synthesis (area with flops at scan size),39391,704366,52.0,-0.580,,,,,,,,,synthesis estimate,synth-64-channels.rst
fll_chip64-1,2026-12-23,64 channels (8a262ba),"make signoff CONFIG=fll_chip64, whole",50725,820738,51.7,0.709,0.000,0.709,0.297,0,0,20.897,0.094,0.094,sign-off,fll_chip64-first-pass.rst
fll_chip64-2,2026-12-23,64 channels (78e1300),"make signoff CONFIG=fll_chip64, whole, recorded",51105,821865,51.7,0.806,0.000,0.806,0.356,0,0,20.824,0.102,0.102,sign-off,fll_chip64-first-pass.rst
release-1.3,2026-12-23,release 1.3 (bc327d8),"make signoff and make atpg, clean clones",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.456,0.110,0.110,sign-off,release-1.3.rst
cts64-1,2026-12-23,"64 channels (b391870 flow, tree settings of the row)","flow to GDS and sign-off's parasitics, slack and clocks; tree bound 0.45 ns, 0.15 ns on paths",,821843,,0.806,0.000,0.806,0.356,0,0,20.824,0.102,0.102,sign-off,clock-tree-64.rst
cts64-2,2026-12-23,"64 channels (b391870 flow, tree settings of the row)","flow to GDS and sign-off's parasitics, slack and clocks; tree bound 0.35 ns, 0 ns on paths",,818710,,0.957,0.000,0.957,0.256,0,0,20.759,0.104,0.104,sign-off,clock-tree-64.rst
cts64-3,2026-12-23,"64 channels (b391870 flow, tree settings of the row)","flow to GDS and sign-off's parasitics, slack and clocks; tree bound 0.25 ns, 0 ns on paths",,815524,,0.732,0.000,0.732,0.316,0,0,21.209,0.030,0.030,sign-off,clock-tree-64.rst
cts64-4,2026-12-23,"64 channels (b391870 flow, tree settings of the row)","flow to GDS and sign-off's parasitics, slack and clocks; tree bound 0.30 ns, 0 ns on paths",,821230,,0.689,0.000,0.689,0.301,0,0,21.082,0.073,0.073,sign-off,clock-tree-64.rst
cts64-5,2026-12-23,"64 channels (b391870 flow, tree settings of the row)","flow to GDS and sign-off's parasitics, slack and clocks; tree bound 0.25 ns, 0 ns on paths, ECO hold margin 0.15 ns",,826392,,0.736,0.000,0.736,0.310,0,0,21.207,0.039,0.039,sign-off,clock-tree-64.rst
release-2.0,2026-12-23,release 2.0 (5453ed3),"make signoff (64 channels) and make atpg, clean clones",51087,821263,51.7,0.689,0.000,0.689,0.301,0,0,21.082,0.073,0.073,sign-off,release-2.0.rst
release-2.0-fll_chip,2026-12-23,release 2.0 (5453ed3),"make signoff CONFIG=fll_chip, clean clone, layout of release 1.3",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.456,0.110,0.110,sign-off,release-2.0.rst
observe-1,2026-12-23,64 channels (release 2.0 flow with observation trees inserted before global placement),flow to the final database; trees' XOR cells left off the trees by the script,,,,0.340,0.000,0.340,0.114,0,,,,,flow,observation-points.rst
observe-2,2026-12-23,64 channels (trees inserted after global placement),flow to the final database,,,,0.481,0.000,0.481,0.112,0,0,,,,flow,observation-points.rst
observe-3,2026-12-23,64 channels (trees inserted before global placement),flow to the final database and sign-off's electrical check (6 bank pins over the slew limit),,,,0.674,0.000,0.674,0.117,0,0,,,,flow,observation-points.rst
observe-4,2026-12-23,64 channels (e61d169 to 0e18b7c: rebuilt trees start at their flop),flow to the final database,,,,0.754,0.000,0.754,0.095,0,0,,,,flow,observation-points.rst
release-2.1,2026-12-24,release 2.1 (6c7dbe1),"make signoff (64 channels) and make atpg, clean clones",53228,869210,52.9,0.670,0.000,0.670,0.297,0,0,20.390,0.087,0.087,sign-off,release-2.1.rst
eco1-1,2026-12-24,release 2.2 patched RTL (e2be264 to d5e2b7a),"ECO 1 on the release 2.1 final database and sign-off, nearest clock leaf under 135 ps (clknet_leaf_265, clock-pin slew 131.9 ps)",53228,869210,52.9,0.670,0.000,0.670,0.297,0,0,20.390,0.087,0.087,sign-off,release-2.2.rst
eco1-2,2026-12-24,release 2.2 patched RTL (5fac16b),"ECO 1 and sign-off, clock leaf with the lowest expected slew (clknet_leaf_272, clock-pin slew 101.5 ps)",53228,869210,52.9,0.670,0.000,0.670,0.295,0,0,20.390,0.087,0.087,sign-off,release-2.2.rst
release-2.2,2026-12-24,release 2.2 (adb1edf),"make signoff (release 2.1 base and ECO 1) and make atpg, clean clones",53228,869210,52.9,0.670,0.000,0.670,0.295,0,0,20.390,0.087,0.087,sign-off,release-2.2.rst
revb-1,2026-12-24,revision B (e785cb1),"first revision B layout, release 2.1 settings, sign-off trial",52597,860664,52.7,0.685,0.000,0.685,0.059,0,0,20.572,0.059,0.059,sign-off,release-3.0.rst
revb-2,2026-12-24,revision B (800c0e6 and the bank channel's cap),"gates' own clock tree and the bank channel's cap; sign-off's timing and electrical groups only (slew of the gate enable 3.18 ns)",,,,0.663,0.000,0.663,0.098,0,,21.363,0.098,0.098,sign-off,release-3.0.rst
revb-3,2026-12-24,revision B (2439148),"as revb-2 with the gate enable's drivers sized up in the ECO stage, full sign-off before the release (only the rebuilt check failed, no views yet)",52823,865356,52.8,0.663,0.000,0.663,0.099,0,0,21.363,0.099,0.099,sign-off,release-3.0.rst
release-3.0,2026-12-24,release 3.0 (b564af8),"make signoff (revision B, after the 2.1 layout), clean clone",52823,865356,52.8,0.663,0.000,0.663,0.099,0,0,21.363,0.099,0.099,sign-off,release-3.0.rst
revb-4,2026-12-25,revision B (loop steps rounded apart; BIST enable bound 6.31 ns with the launch latency),"flow to the final database, the flow's own timing report",,869036,,0.018,0.000,0.018,0.258,0,,,0.116,,flow,loop-and-bist-enables.rst
revb-5,2026-12-25,revision B (as revb-4; bound 5.72 ns on the data path),"flow to the final database, the flow's own timing report",,866871,,0.691,0.000,0.691,0.293,0,,,0.116,,flow,loop-and-bist-enables.rst
revb-6,2026-12-25,revision B (76e65f4),"make signoff from a clean checkout before the release (rebuilt, record and one Metal2 density window failed)",53244,869890,53.0,0.993,0.000,0.993,0.314,0,1,20.630,0.098,0.098,sign-off,loop-and-bist-enables.rst
release-3.1,2026-12-25,release 3.1 (8ad9df9),"make signoff (revision B, after the 2.1 layout), clean clone; fill timing rerun at da0944e",53244,869890,53.0,0.993,0.000,0.993,0.314,0,0,20.630,0.098,0.098,sign-off,loop-and-bist-enables.rst
release-3.1-signoff,2026-12-25,release 3.1 (b32e9f5),"make signoff (revision B, after the 2.1 layout) and make signoff-release, clean clone, exit 0",53244,869890,53.0,0.993,0.000,0.993,0.314,0,0,20.630,0.098,0.098,sign-off,loop-and-bist-enables.rst
release-2.2-at-3.1,2026-12-25,release 2.2 (b32e9f5),"make signoff CONFIG=fll_chip64_eco1 (2.1 base and ECO 1 rebuilt to their hashes), clean clone, exit 0",53228,869210,52.9,0.670,0.000,0.670,0.295,0,0,20.390,0.087,0.087,sign-off,loop-and-bist-enables.rst
release-1.3-at-3.1,2026-12-25,release 1.3 layout (b32e9f5),"make signoff CONFIG=fll_chip (rebuilt to the release 1.3 hashes), clean clone, exit 0",47520,769055,51.9,0.702,0.000,0.702,0.276,0,0,20.456,0.110,0.110,sign-off,loop-and-bist-enables.rst
ring-1,2026-12-26,revision B (3355a02; core ring lines 5 um apart),"make gds, clean clone, 4 threads; own wide-line DRC deck on the final GDS: 0 markers (release 3.1 layout: 2 of TM2.bR)",53400,869324,,,,,,0,0,,,,own deck,ring-space-revb.rst
wide-space-bad,2026-12-26,release 2.1 layout (a74cbc5 configuration),"sign-off drc of revision B's configuration on the rebuilt 2.1 layout, the own deck's bad-input run (fails as it must)",,,,,,,,,2,,,,sign-off,ring-space-revb.rst
revb-7,2026-12-26,revision B (a74cbc5),"make signoff from a clean clone, stopped during sign-off: rebuilt failed on the three Liberty views of the new layout",53400,869324,52.9,,,,,0,,,,,sign-off,ring-space-revb.rst
release-3.2,2026-12-26,release 3.2 (2c3620c),"make signoff (revision B, after the 2.1 layout) and make signoff-release, clean clone, exit 0",53400,869324,52.9,0.696,0.000,0.696,0.125,0,0,21.001,0.019,0.019,sign-off,ring-space-revb.rst
