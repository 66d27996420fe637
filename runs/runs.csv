run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
R01,2026-12-20,track_tile stand-in,place failed (DPL-0033 rows),,,,n/a,n/a,,,d1a1e7a+
R02,2026-12-20,track_tile stand-in,place failed (DPL-0033 overlap),,,,n/a,n/a,,,d1a1e7a+
R03,2026-12-20,track_tile stand-in,place,0.200,0.000,0.107,n/a,n/a,468975,37831,d1a1e7a+
R04,2026-12-20,primula_enc stand-in,place,-0.740,-37.788,-0.612,n/a,n/a,317531,18898,d1a1e7a+
R05,2026-12-20,track_tile,synth,,,,n/a,n/a,489049,37625,158f0d8+
R05,2026-12-20,track_tile,place,0.383,0.000,0.106,n/a,n/a,583658,43935,158f0d8+
R06,2026-12-20,primula_enc,synth,,,,n/a,n/a,900601,17153,158f0d8+
R06,2026-12-20,primula_enc,place,-1.260,-21.674,-0.610,n/a,n/a,417036,22358,158f0d8+
R07,2026-12-20,primula_enc,place,-1.354,-7.033,-0.693,n/a,n/a,413128,22081,158f0d8+
R08,2026-12-20,primula_enc,place,-0.267,-0.359,-0.681,n/a,n/a,412063,21967,158f0d8+
R09,2026-12-20,primula_enc,place,-0.298,-0.298,-0.675,n/a,n/a,410386,21808,158f0d8+
R10,2026-12-20,track_tile,synth,,,,n/a,n/a,491725,38038,5f99ab0
R10,2026-12-20,track_tile,place,0.383,0.000,0.112,n/a,n/a,598255,45041,5f99ab0+
R11,2026-12-20,primula_enc,synth,,,,n/a,n/a,910262,17679,5f99ab0+
R11,2026-12-20,primula_enc,place,0.010,0.000,-0.614,n/a,n/a,425168,22677,5f99ab0+
R12,2026-12-20,track_tile,place,0.299,0.000,0.114,n/a,n/a,588236,44346,2ffa01d
R12,2026-12-20,primula_enc,place,0.326,0.000,-0.677,n/a,n/a,420355,22194,2ffa01d
R13,2026-12-20,track_tile,place,0.164,0.000,0.115,n/a,n/a,589587,43927,2ffa01d+
R14,2026-12-20,track_tile,place,0.395,0.000,0.138,n/a,n/a,596372,45147,b1708b6
R14,2026-12-20,primula_enc,place,-0.166,-0.166,-0.651,n/a,n/a,428676,22489,b1708b6
R15,2026-12-20,primula_enc,place,0.157,0.000,-0.647,n/a,n/a,428412,22490,b1708b6+
R16,2026-12-20,track_tile,synth,,,,n/a,n/a,356736,27024,28c7d22
R16,2026-12-20,track_tile,place,0.476,0.000,0.109,n/a,n/a,430408,31815,28c7d22
R16,2026-12-20,primula_enc,synth,,,,n/a,n/a,914313,17786,28c7d22
R16,2026-12-20,primula_enc,place,-0.041,-0.041,-0.644,n/a,n/a,424550,22116,28c7d22
R17,2026-12-20,primula_enc,place,0.216,0.000,-0.679,453,n/a,423604,22059,a182f8e+
R18,2026-12-20,primula_enc,place,0.307,0.000,-0.695,96,n/a,421690,21868,e55dcec+
R19,2026-12-20,track_tile,place,0.401,0.000,0.108,0,n/a,430318,31754,31a1513+
R20,2026-12-20,track_tile,place,0.401,0.000,0.108,0,n/a,430318,31754,0b07d5b
R20,2026-12-20,primula_enc,place,0.311,0.000,-0.689,273,n/a,424007,22101,0b07d5b
R21,2026-12-20,primula_enc,place,0.287,0.000,-0.656,101,n/a,424432,22157,0b07d5b+
R22,2026-12-20,track_tile,synth,,,,n/a,n/a,356736,27024,a2769dd
R22,2026-12-20,track_tile,place,0.401,0.000,0.108,0,n/a,430318,31754,a2769dd
R22,2026-12-20,primula_enc,synth,,,,n/a,n/a,914313,17786,a2769dd
R22,2026-12-20,primula_enc,place,0.287,0.000,-0.656,101,n/a,424432,22157,a2769dd
R23,2026-12-20,primula_enc,place (SRAM clocks -0.7 ns trial),0.380,0.000,0.040,101,n/a,424432,22157,a2769dd
R24,2026-12-20,track_tile,cts,0.364,0.000,0.081,n/a,n/a,441434,32047,1dfea19+
R25,2026-12-20,track_tile,route,0.362,0.000,0.065,0,0,450501,32903,1dfea19+
R26,2026-12-20,track_tile,cts,0.371,0.000,0.105,n/a,n/a,443858,32308,1dfea19+
R26,2026-12-20,track_tile,route,0.339,0.000,0.112,0,0,451094,33133,1dfea19+
R27,2026-12-20,primula_enc,route failed (DRT-0073 no pin access),,,,n/a,n/a,,,1dfea19+
R28,2026-12-20,primula_enc,cts,0.421,0.000,0.100,n/a,n/a,453874,23584,a2dc0df+
R29,2026-12-20,primula_enc,route (Metal2 adjustment 0.15),0.166,0.000,0.074,270,7,462654,24489,a2dc0df+
R29,2026-12-20,primula_enc,route,0.032,0.000,0.070,0,7,465900,24687,a2dc0df+
R29,2026-12-20,primula_enc,grid eco,0.032,0.000,0.070,0,0,465900,24687,a2dc0df+
R30,2026-12-20,track_tile,route,0.192,0.000,0.102,0,0,451094,33133,ec519cc+
R30,2026-12-20,primula_enc,place,0.305,0.000,-0.663,71,n/a,425143,22217,ec519cc+
R30,2026-12-20,primula_enc,cts,0.373,0.000,0.100,n/a,n/a,454683,23633,ec519cc+
R30,2026-12-20,primula_enc,route,-0.651,-16.192,0.092,0,7,460529,24392,ec519cc+
R30,2026-12-20,primula_enc,eco,0.050,0.000,0.119,38,0,466136,25126,ec519cc+
R32,2026-12-20,primula_enc,cts,0.389,0.000,0.100,n/a,n/a,452800,23545,a40dac2+
R32,2026-12-20,primula_enc,route,-0.590,-0.767,0.089,0,7,467783,24744,a40dac2+
R32,2026-12-20,primula_enc,eco,0.085,0.000,0.107,25,0,472811,25399,a40dac2+
R33,2026-12-20,track_tile,route (rebuild of R31 from an empty build),0.192,0.000,0.102,0,0,451094,33133,650e4d4
R33,2026-12-20,primula_enc,cts (rebuild of R32),0.389,0.000,0.100,n/a,n/a,452800,23545,650e4d4
R33,2026-12-20,primula_enc,route,-0.590,-0.767,0.089,0,7,467783,24744,650e4d4
R33,2026-12-20,primula_enc,eco,0.085,0.000,0.107,25,0,472811,25399,650e4d4
R34,2026-12-20,track_tile,place,0.401,0.000,0.108,0,n/a,430318,31754,020c47f
R34,2026-12-20,track_tile,cts,0.326,0.000,0.104,n/a,n/a,443590,32480,020c47f
R34,2026-12-20,track_tile,route,0.218,0.000,0.080,0,0,454823,33369,020c47f
R34,2026-12-20,primula_enc,place,0.304,0.000,-0.668,n/a,n/a,425130,22273,020c47f
R34,2026-12-20,primula_enc,cts,0.374,0.000,0.097,n/a,n/a,454103,23764,020c47f
R34,2026-12-20,primula_enc,route,-0.196,-0.350,0.055,0,7,460281,24505,020c47f
R34,2026-12-20,primula_enc,eco (tile entries trimmed),0.054,0.000,0.100,n/a,0,461429,24555,020c47f
R35,2026-12-20,track_tile,route,0.218,0.000,0.080,0,0,454823,33369,ebe327b
R35,2026-12-20,primula_enc,place,0.284,0.000,-0.620,121,n/a,426034,22259,ebe327b
R35,2026-12-20,primula_enc,cts,0.577,0.000,0.100,n/a,n/a,453910,23491,ebe327b
R35,2026-12-20,primula_enc,route,0.198,0.000,0.068,0,12,462890,24255,ebe327b
R35,2026-12-20,primula_enc,eco,0.198,0.000,0.101,n/a,0,463793,24322,ebe327b
R36,2026-12-20,track_tile,whole sign-off of R35 (SIGNOFF PASS),0.277,0.000,0.124,n/a,0,454839,33372,ebe327b
R36,2026-12-20,primula_enc,whole sign-off of R35 (SIGNOFF PASS),0.227,0.000,0.042,n/a,0,464702,24489,ebe327b
R37,2026-12-20,track_tile,place (pins inside the die),0.425,0.000,0.107,0,n/a,429993,31618,805f9d2
R37,2026-12-20,track_tile,cts,0.336,0.000,0.107,n/a,n/a,443378,32345,805f9d2
R37,2026-12-20,track_tile,route,0.161,0.000,0.102,0,0,452898,33386,805f9d2
R37,2026-12-20,track_tile,make signoff (SIGNOFF PASS),0.245,0.000,0.111,n/a,0,452909,33388,805f9d2
R37,2026-12-20,primula_enc,place,0.353,0.000,-0.662,36,n/a,422443,21899,805f9d2
R37,2026-12-20,primula_enc,cts,0.526,0.000,0.100,n/a,n/a,452943,23352,805f9d2
R37,2026-12-20,primula_enc,route,-0.328,-0.363,0.057,0,12,463082,24396,805f9d2
R37,2026-12-20,primula_enc,eco,0.045,0.000,0.100,n/a,0,464327,24474,805f9d2
R37,2026-12-20,primula_enc,make signoff (SIGNOFF PASS),0.112,0.000,0.045,n/a,0,465236,24641,805f9d2
R38,2026-12-20,track_tile,release sign-off of R37 (SIGNOFF PASS),0.245,0.000,0.111,n/a,0,452909,33388,39776f5
R38,2026-12-20,primula_enc,release sign-off of R37 (SIGNOFF PASS),0.112,0.000,0.045,n/a,0,465236,24641,39776f5
R39,2026-12-20,track_tile,sign-off slack of the R37 layout with the kit's Liberty,-0.094,n/a,0.095,n/a,n/a,452909,33388,2383373
R39,2026-12-20,primula_enc,sign-off slack of the R37 layout with the kit's Liberty,0.031,n/a,0.029,n/a,n/a,465236,24641,2383373
R40a,2026-12-20,track_tile,route,0.067,0.000,0.107,0,0,455503,33450,9249a5d
R40a,2026-12-20,track_tile,sign-off slack,0.131,n/a,0.107,n/a,n/a,n/a,n/a,9249a5d
R40a,2026-12-20,primula_enc,route (two shorts at the keep-out; extraction stopped),n/a,n/a,n/a,n/a,9,n/a,n/a,2383373+
R40a,2026-12-20,primula_enc,route,-0.065,-0.111,0.070,4,7,467322,24448,9249a5d
R40a,2026-12-20,primula_enc,eco,0.132,0.000,0.101,n/a,0,467769,24484,9249a5d
R40a,2026-12-20,primula_enc,sign-off slack,0.168,n/a,0.040,n/a,n/a,n/a,n/a,9249a5d
R40b,2026-12-20,track_tile,route,0.094,0.000,0.091,0,1,462173,34060,d271bc9
R40b,2026-12-20,primula_enc,route,-0.543,-3.744,0.071,0,7,463225,24235,d271bc9
R41,2026-12-20,track_tile,route,0.191,0.000,0.090,0,1,462173,34060,a52552b
R41,2026-12-20,primula_enc,route,-0.227,-0.775,0.077,0,7,466814,24637,a52552b
R41,2026-12-20,primula_enc,eco,0.045,0.000,0.100,n/a,0,467415,24678,a52552b
R42,2026-12-20,track_tile,route (antenna pass),0.191,0.000,0.090,0,0,462173,34060,a03c3b7
R43,2026-12-20,track_tile,route,0.243,0.000,0.065,0,0,466043,34553,179ae60
R43,2026-12-20,track_tile,route without setup repair (trial),-0.223,-5.358,0.061,0,0,453420,33608,179ae60+
R44,2026-12-20,track_tile,route,-0.223,-5.358,0.061,0,0,453420,33608,607fc55
R44,2026-12-20,track_tile,eco,0.048,0.000,0.061,n/a,0,454480,33608,607fc55
R44,2026-12-20,track_tile,sign-off partial (slack electrical clocks routing antenna),0.048,n/a,0.097,n/a,n/a,454480,33608,607fc55
R44,2026-12-20,primula_enc,route,0.009,0.000,0.071,1,7,469173,24622,607fc55
R44,2026-12-20,primula_enc,eco,0.047,0.000,0.101,n/a,0,469665,24681,607fc55
R44,2026-12-20,primula_enc,sign-off partial (slack electrical clocks),0.048,n/a,0.021,n/a,n/a,469665,24681,607fc55
R45,2026-12-20,track_tile,make signoff (SIGNOFF PASS),0.048,0.000,0.097,n/a,0,454491,33610,5d97658
R45,2026-12-20,primula_enc,make signoff (SIGNOFF FAIL: drc NW.b1 528),0.048,0.000,0.021,n/a,0,469665,24681,5d97658
R46,2026-12-20,primula_enc,route (lower SRAM row on an even row),0.062,0.000,0.057,0,4,462991,24531,b5adb6f
R46,2026-12-20,primula_enc,eco,0.062,0.000,0.100,n/a,0,463897,24636,b5adb6f
R46,2026-12-20,primula_enc,sign-off partial (drc slack electrical clocks sdc constrained exceptions),0.070,n/a,0.025,n/a,0,464800,24802,b5adb6f
R47,2026-12-20,track_tile,make signoff (SIGNOFF PASS),0.048,0.000,0.097,n/a,0,454491,33610,b5adb6f
R47,2026-12-20,primula_enc,make signoff (SIGNOFF FAIL: crossings in shift),0.070,0.000,0.025,n/a,0,464800,24802,b5adb6f
R48,2026-12-20,track_tile,make signoff (SIGNOFF PASS),0.048,0.000,0.097,n/a,0,454491,33610,b3cfcc9
R48,2026-12-20,primula_enc,make signoff (SIGNOFF PASS),0.070,0.000,0.025,n/a,0,464800,24802,b3cfcc9
R48,2026-12-20,primula_enc,whole DRC deck with the extra rule sets (PASS),n/a,n/a,n/a,n/a,0,n/a,n/a,b5adb6f
R49,2026-12-20,track_tile,release sign-off of R48 (SIGNOFF PASS),0.048,0.000,0.097,n/a,0,454491,33610,b3cfcc9
R49,2026-12-20,primula_enc,release sign-off of R48 (SIGNOFF PASS),0.070,0.000,0.025,n/a,0,464800,24802,b3cfcc9
R50,2026-12-20,primula_enc,"shift with both clocks related, --only crossings/slack/constrained/sdc/exceptions on the R48 layouts (FAIL hold)",0.070,0.000,-1.570,n/a,n/a,464800,24802,8eb5b03+
R51,2026-12-20,track_tile,"ECO 1 stage, patch cells where the netlist update put them, one setup repair",0.010,0.000,0.061,n/a,0,455240,33662,a7cf296+
R51,2026-12-20,track_tile,"ECO 1 stage, patch cells at the mean of their connections",0.047,0.000,0.061,n/a,0,455238,33662,ebc8b98
R51,2026-12-21,track_tile,"ECO 1 stage, new loads over the fanout limit on own buffers",0.046,0.000,0.061,n/a,0,455282,33668,65cf5e5
R52,2026-12-21,track_tile,make signoff (SIGNOFF PASS),0.048,0.000,0.097,n/a,0,454491,33610,65cf5e5
R52,2026-12-21,primula_enc,make signoff (SIGNOFF PASS),0.070,0.000,0.025,n/a,0,464800,24802,65cf5e5
R52,2026-12-21,track_tile_eco1,"make signoff (SIGNOFF PASS), routed floorplan check FAIL: 1,124 slice registers not fixed",0.047,0.000,0.097,n/a,0,455293,33670,65cf5e5
R52,2026-12-21,primula_enc_eco1,make signoff (FAIL frozen: start equal to the final layout),n/a,n/a,n/a,n/a,n/a,n/a,n/a,65cf5e5
R52,2026-12-21,primula_enc_eco1,sign-off after the frozen fix (SIGNOFF PASS) on the tile before the status fix,0.070,0.000,0.025,n/a,0,464800,24802,9e79d97
R52,2026-12-21,track_tile_eco1,sign-off after the slice status fix (SIGNOFF PASS),0.047,0.000,0.097,n/a,0,455293,33670,592744a
R52,2026-12-21,primula_enc_eco1,sign-off after both fixes (SIGNOFF PASS),0.070,0.000,0.025,n/a,0,464800,24802,592744a
R53,2026-12-21,track_tile_eco1,release sign-off of R52 (SIGNOFF PASS),0.047,0.000,0.097,n/a,0,455293,33670,592744a
R53,2026-12-21,primula_enc_eco1,release sign-off of R52 (SIGNOFF PASS),0.070,0.000,0.025,n/a,0,464800,24802,592744a
R54,2026-12-21,track_tile,decap in every free site of ECO 1's tile and by the clearance rule (deck clean both),n/a,n/a,n/a,n/a,0,455293,33670,759695c+
R55,2026-12-21,track_tile_spares,spare stage and sign-off in the work tree (FAIL: extra bench files and no record row),0.040,0.000,0.097,n/a,0,457672,33852,d5700cc+
R55,2026-12-21,primula_enc_spares,spare stage and sign-off in the work tree (FAIL: levels and no record row),0.066,0.000,0.025,n/a,0,469628,25136,d5700cc+
R56,2026-12-21,track_tile_spares,make signoff on a clean clone (SIGNOFF PASS),0.040,0.000,0.097,n/a,0,457672,33852,2ddbc48
R56,2026-12-21,primula_enc_spares,make signoff on a clean clone (SIGNOFF PASS),0.066,0.000,0.025,n/a,0,469628,25136,2ddbc48
R57,2026-12-21,track_tile_spares,release sign-off of R56 (SIGNOFF PASS),0.040,0.000,0.097,n/a,0,457672,33852,2ddbc48
R57,2026-12-21,primula_enc_spares,release sign-off of R56 (SIGNOFF PASS),0.066,0.000,0.025,n/a,0,469628,25136,2ddbc48
R58,2026-12-21,primula_enc_spares,power and ir of release 1.3's top without decap (diagnostic; VDD drop 0.161% as release 1.2),n/a,n/a,n/a,n/a,n/a,n/a,58554,0a1437b
R59,2026-12-21,track_tile_eco2,ECO 2 stage and sign-off in the work tree (FAIL: no record row),0.040,0.000,0.098,n/a,0,457672,33852,ff6ac96
R59,2026-12-21,primula_enc_eco2,ECO 2 top and sign-off in the work tree (FAIL: levels and no record row),0.066,0.000,0.025,n/a,0,469628,25136,ff6ac96
R60,2026-12-21,primula_enc_eco2,whole DRC deck with the extra rule sets on the ECO 2 top (862 rules; drc PASS),n/a,n/a,n/a,n/a,0,n/a,n/a,ff6ac96
R61,2026-12-21,track_tile_eco2,make signoff on a clean clone (stopped by hand in the build when the work tree's flat timing failed),n/a,n/a,n/a,n/a,n/a,n/a,n/a,fef6eb8
R62,2026-12-21,track_tile_eco2,make signoff on a clean clone (SIGNOFF PASS),0.040,0.000,0.098,n/a,0,457672,33852,7b65a7e
R62,2026-12-21,primula_enc_eco2,make signoff on a clean clone (SIGNOFF PASS),0.066,0.000,0.025,n/a,0,469628,25136,7b65a7e
R63,2026-12-21,track_tile_eco2,release sign-off of R62 (SIGNOFF PASS),0.040,0.000,0.098,n/a,0,457672,33852,7b65a7e
R63,2026-12-21,primula_enc_eco2,release sign-off of R62 (SIGNOFF PASS),0.066,0.000,0.025,n/a,0,469628,25136,7b65a7e
R64,2026-12-21,track_tile_eco2,"power breakdown of R62's report (42.89 mW, clock tree 11.54 mW)",n/a,n/a,n/a,n/a,n/a,457672,33852,7d64a54
R64,2026-12-21,primula_enc_eco2,"power breakdown of R62's report (220.31 mW, own 48.75 mW, clock tree 18.08 mW)",n/a,n/a,n/a,n/a,n/a,469628,25136,7d64a54
R65,2026-12-21,track_tile,"tree stage variants on release 1.1's placement (clock 11.7 to 5.5 mW at typical)",n/a,n/a,n/a,n/a,n/a,n/a,n/a,5a4aec5+
R65,2026-12-21,track_tile_lp,"tree only on release 1.4's RTL, final stage (sign-off power 35.77 mW)",0.163,0.000,0.081,n/a,0,451165,33657,5a4aec5+
R65,2026-12-21,primula_enc_lp,"tree only on release 1.4's RTL, ECO stage (sign-off power 42.49 mW own)",0.075,0.000,0.100,n/a,0,454950,24539,5a4aec5+
R66,2026-12-21,track_tile_lp,"gates and tree, skew bound 0.15 ns, --only slack,electrical,power,clocks",0.041,0.000,0.081,n/a,n/a,n/a,n/a,20b15e9+
R66,2026-12-21,primula_enc_lp,"gates and tree, skew bound 0.15 ns, --only slack,electrical,power,clocks (flat skew 183 ps FAIL)",0.055,0.000,0.030,n/a,n/a,n/a,n/a,20b15e9+
R66,2026-12-21,track_tile_lp,"skew bound 0.08 ns, whole sign-off in the work tree (FAIL: no record row)",0.035,0.000,0.100,n/a,0,454273,34154,ea58126
R66,2026-12-21,primula_enc_lp,"skew bound 0.08 ns, trims on the whole arrival, whole sign-off in the work tree (FAIL: levels and no record row)",0.047,0.000,0.009,n/a,0,470156,25698,ea58126
R67,2026-12-21,track_tile_lp,"make signoff on a clean clone (stopped by hand in the build, when two make files changed)",n/a,n/a,n/a,n/a,n/a,n/a,n/a,ea58126
R68,2026-12-21,track_tile_lp,make signoff on a clean clone (SIGNOFF PASS),0.035,0.000,0.100,n/a,0,454273,34154,6166f06
R68,2026-12-21,primula_enc_lp,make signoff on a clean clone (SIGNOFF PASS),0.047,0.000,0.009,n/a,0,470156,25698,6166f06
R69,2026-12-21,track_tile_lp,release sign-off of R68 (SIGNOFF PASS),0.035,0.000,0.100,n/a,0,454273,34154,6166f06
R69,2026-12-21,primula_enc_lp,release sign-off of R68 (SIGNOFF PASS),0.047,0.000,0.009,n/a,0,470156,25698,6166f06
R71A,2026-12-21,track_tile_170,"place (synthesis at medium effort, released settings)",0.300,0.000,0.109,n/a,n/a,464332,35073,1c48afa+
R71A,2026-12-21,track_tile_170,"4_cts (synthesis at medium effort, released settings)",0.273,0.000,0.065,n/a,n/a,471007,35994,1c48afa+
R71A,2026-12-21,track_tile_170,"5_route (synthesis at medium effort, released settings)",0.074,0.000,0.071,0,0,473373,36273,1c48afa+
R71A,2026-12-21,track_tile_170,"5_1_eco (synthesis at medium effort, released settings)",0.074,0.000,0.071,n/a,0,473373,36273,1c48afa+
R71B,2026-12-21,track_tile_170,"place (synthesis at max effort)",0.182,0.000,0.111,n/a,n/a,446395,32756,1c48afa+
R71B,2026-12-21,track_tile_170,"4_cts (synthesis at max effort)",0.226,0.000,0.083,n/a,n/a,465570,34777,1c48afa+
R71B,2026-12-21,track_tile_170,"5_route (synthesis at max effort)",0.069,0.000,0.088,0,0,468632,35143,1c48afa+
R71B,2026-12-21,track_tile_170,"5_1_eco (synthesis at max effort)",0.069,0.000,0.088,n/a,0,468632,35143,1c48afa+
R71C,2026-12-21,track_tile_170,"place (medium, slack spent on area)",0.090,0.000,0.107,n/a,n/a,443577,33453,1c48afa+
R71C,2026-12-21,track_tile_170,"4_cts (medium, slack spent on area)",0.142,0.000,0.068,n/a,n/a,458401,34742,1c48afa+
R71C,2026-12-21,track_tile_170,"5_route (medium, slack spent on area)",-0.188,-6.650,0.090,0,0,461366,35079,1c48afa+
R71C,2026-12-21,track_tile_170,"5_1_eco (medium, slack spent on area)",-0.026,-0.042,0.091,n/a,0,462171,35079,1c48afa+
R71D,2026-12-21,track_tile_170,"place (max, slack spent on area)",0.124,0.000,0.110,n/a,n/a,434222,32142,1c48afa+
R71D,2026-12-21,track_tile_170,"4_cts (max, slack spent on area)",0.101,0.000,0.079,n/a,n/a,447870,32783,1c48afa+
R71D,2026-12-21,track_tile_170,"5_route (max, slack spent on area)",-0.116,-1.524,0.095,0,0,450291,33079,1c48afa+
R71D,2026-12-21,track_tile_170,"5_1_eco (max, slack spent on area)",-0.087,-1.084,0.095,n/a,0,450352,33079,1c48afa+
R71E,2026-12-21,track_tile_170,"place (B with area recovery at the ECO stage (taken back))",0.182,0.000,0.111,n/a,n/a,446395,32756,1c48afa+
R71E,2026-12-21,track_tile_170,"4_cts (B with area recovery at the ECO stage (taken back))",0.226,0.000,0.083,n/a,n/a,465570,34777,1c48afa+
R71E,2026-12-21,track_tile_170,"5_route (B with area recovery at the ECO stage (taken back))",0.069,0.000,0.088,0,0,468632,35143,1c48afa+
R71E,2026-12-21,track_tile_170,"5_1_eco (B with area recovery at the ECO stage (taken back))",0.069,0.000,0.088,n/a,0,468632,35143,1c48afa+
R71F,2026-12-21,track_tile_170,"place (max, slack spent beyond 0.25/0.20 ns)",0.337,0.000,0.110,n/a,n/a,450623,33588,1c48afa+
R71F,2026-12-21,track_tile_170,"4_cts (max, slack spent beyond 0.25/0.20 ns)",0.293,0.000,0.091,n/a,n/a,464826,34841,1c48afa+
R71F,2026-12-21,track_tile_170,"5_route (max, slack spent beyond 0.25/0.20 ns)",-0.067,-0.277,0.095,0,0,467545,35169,1c48afa+
R71F,2026-12-21,track_tile_170,"5_1_eco (max, slack spent beyond 0.25/0.20 ns)",0.031,0.000,0.095,n/a,0,467887,35169,1c48afa+
R71G,2026-12-21,track_tile_170,"place (max, slack spent beyond 0.15 ns)",0.225,0.000,0.110,n/a,n/a,442817,32844,1c48afa+
R71G,2026-12-21,track_tile_170,"4_cts (max, slack spent beyond 0.15 ns)",0.240,0.000,0.073,n/a,n/a,459845,34373,1c48afa+
R71G,2026-12-21,track_tile_170,"5_route (max, slack spent beyond 0.15 ns)",-0.162,-2.334,0.084,0,0,462804,34697,1c48afa+
R71G,2026-12-21,track_tile_170,"5_1_eco (max, slack spent beyond 0.15 ns)",-0.028,-0.064,0.084,n/a,0,459987,34697,1c48afa+
R71H,2026-12-21,track_tile_170,"place (F placement, leaves buf_4 up in 90 um clusters, skew 0.05)",0.337,0.000,0.110,n/a,n/a,450623,33588,1c48afa+
R71H,2026-12-21,track_tile_170,"4_cts (F placement, leaves buf_4 up in 90 um clusters, skew 0.05)",0.278,0.000,0.075,n/a,n/a,465994,34776,1c48afa+
R71H,2026-12-21,track_tile_170,"5_route (F placement, leaves buf_4 up in 90 um clusters, skew 0.05)",-0.160,-1.435,0.088,2,0,468777,35101,1c48afa+
R71I,2026-12-21,track_tile_170,"place (G at high router effort)",0.227,0.000,0.110,n/a,n/a,445470,32863,1c48afa+
R71I,2026-12-21,track_tile_170,"4_cts (G at high router effort)",0.283,0.000,0.087,n/a,n/a,433587,32175,1c48afa+
R71I,2026-12-21,track_tile_170,"5_route (G at high router effort)",-0.012,-0.018,0.080,0,0,436768,32548,1c48afa+
R71I,2026-12-21,track_tile_170,"5_1_eco (G at high router effort)",0.022,0.000,0.080,n/a,0,434939,32548,1c48afa+
R71J,2026-12-21,track_tile_170,"place (high effort, no slack spent)",0.182,0.000,0.111,n/a,n/a,446395,32756,1c48afa+
R71J,2026-12-21,track_tile_170,"4_cts (high effort, no slack spent)",0.175,0.000,0.081,n/a,n/a,462942,34777,1c48afa+
R71J,2026-12-21,track_tile_170,"5_route (high effort, no slack spent)",0.017,0.000,0.091,0,1,466255,35167,1c48afa+
R71J,2026-12-21,track_tile_170,"5_1_eco (high effort, no slack spent)",0.043,0.000,0.091,n/a,2,461759,35167,1c48afa+
R71K,2026-12-21,track_tile_170,"place (high effort, slack spent beyond 0.30 ns)",0.382,0.000,0.110,n/a,n/a,455226,34005,1c48afa+
R71K,2026-12-21,track_tile_170,"4_cts (high effort, slack spent beyond 0.30 ns)",0.318,0.000,0.072,n/a,n/a,475984,35673,1c48afa+
R71K,2026-12-21,track_tile_170,"5_route (high effort, slack spent beyond 0.30 ns)",0.181,0.000,0.087,0,0,479040,36023,1c48afa+
R71K,2026-12-21,track_tile_170,"5_1_eco (high effort, slack spent beyond 0.30 ns)",0.181,0.000,0.087,n/a,0,479040,36023,1c48afa+
R71L,2026-12-21,track_tile_170,"place (high effort, beyond 0.22 ns)",0.290,0.000,0.110,n/a,n/a,449026,33300,1c48afa+
R71L,2026-12-21,track_tile_170,"4_cts (high effort, beyond 0.22 ns)",0.228,0.000,0.078,n/a,n/a,458455,33888,1c48afa+
R71L,2026-12-21,track_tile_170,"5_route (high effort, beyond 0.22 ns)",-0.197,-4.568,0.068,0,0,461476,34239,1c48afa+
R71L,2026-12-21,track_tile_170,"5_1_eco (high effort, beyond 0.22 ns)",-0.031,-0.038,0.068,n/a,0,462046,34239,1c48afa+
R71M,2026-12-21,track_tile_170,"place (high effort, beyond 0.26 ns)",0.333,0.000,0.110,n/a,n/a,452880,33843,1c48afa+
R71M,2026-12-21,track_tile_170,"4_cts (high effort, beyond 0.26 ns)",0.390,0.000,0.076,n/a,n/a,438446,32567,1c48afa+
R71M,2026-12-21,track_tile_170,"5_route (high effort, beyond 0.26 ns)",-0.096,-0.184,0.080,0,0,441736,32959,1c48afa+
R71M,2026-12-21,track_tile_170,"5_1_eco (high effort, beyond 0.26 ns)",0.054,0.000,0.080,n/a,0,441743,32959,1c48afa+
R71N,2026-12-21,track_tile_170,"place (high effort, beyond 0.28 ns)",0.363,0.000,0.110,n/a,n/a,453366,33759,1c48afa+
R71N,2026-12-21,track_tile_170,"4_cts (high effort, beyond 0.28 ns)",0.261,0.000,0.082,n/a,n/a,462647,34362,1c48afa+
R71N,2026-12-21,track_tile_170,"5_route (high effort, beyond 0.28 ns)",-0.187,-2.443,0.097,0,0,465575,34688,1c48afa+
R71N,2026-12-21,track_tile_170,"5_1_eco (high effort, beyond 0.28 ns)",-0.028,-0.028,0.097,n/a,0,466074,34688,1c48afa+
R71O,2026-12-21,track_tile_170,"place (high effort, beyond 0.24 ns)",0.326,0.000,0.110,n/a,n/a,451100,33581,1c48afa+
R71O,2026-12-21,track_tile_170,"4_cts (high effort, beyond 0.24 ns)",0.330,0.000,0.091,n/a,n/a,435383,32330,1c48afa+
R71O,2026-12-21,track_tile_170,"5_route (high effort, beyond 0.24 ns)",0.051,0.000,0.082,0,0,438472,32697,1c48afa+
R71O,2026-12-21,track_tile_170,"5_1_eco (high effort, beyond 0.24 ns)",0.056,0.000,0.082,n/a,0,436485,32697,1c48afa+
R71P,2026-12-21,track_tile_170,"place (M without spending at the tree)",0.333,0.000,0.110,n/a,n/a,452880,33843,1c48afa+
R71P,2026-12-21,track_tile_170,"4_cts (M without spending at the tree)",0.390,0.000,0.076,n/a,n/a,438446,32567,1c48afa+
R71P,2026-12-21,track_tile_170,"5_route (M without spending at the tree)",-0.096,-0.184,0.080,0,0,441736,32959,1c48afa+
R71P,2026-12-21,track_tile_170,"5_1_eco (M without spending at the tree)",0.054,0.000,0.080,n/a,0,441743,32959,1c48afa+
R71O1,2026-12-21,track_tile_170,"place (O routed, ECO closed to 0.12 ns)",0.326,0.000,0.110,n/a,n/a,451100,33581,1c48afa+
R71O1,2026-12-21,track_tile_170,"4_cts (O routed, ECO closed to 0.12 ns)",0.330,0.000,0.091,n/a,n/a,435383,32330,1c48afa+
R71O1,2026-12-21,track_tile_170,"5_route (O routed, ECO closed to 0.12 ns)",0.051,0.000,0.082,0,0,438472,32697,1c48afa+
R71O1,2026-12-21,track_tile_170,"5_1_eco (O routed, ECO closed to 0.12 ns)",0.126,0.000,0.082,n/a,0,438546,32697,1c48afa+
R71O2,2026-12-21,track_tile_170,"place (O routed, ECO closed to 0.20 ns)",0.326,0.000,0.110,n/a,n/a,451100,33581,1c48afa+
R71O2,2026-12-21,track_tile_170,"4_cts (O routed, ECO closed to 0.20 ns)",0.330,0.000,0.091,n/a,n/a,435383,32330,1c48afa+
R71O2,2026-12-21,track_tile_170,"5_route (O routed, ECO closed to 0.20 ns)",0.051,0.000,0.082,0,0,438472,32697,1c48afa+
R71O2,2026-12-21,track_tile_170,"5_1_eco (O routed, ECO closed to 0.20 ns)",0.152,0.000,0.082,n/a,0,438987,32697,1c48afa+
R71O3,2026-12-21,track_tile_170,"place (O placement, leaves buf_4 up in 120 um clusters, ECO 0.20)",0.326,0.000,0.110,n/a,n/a,451100,33581,1c48afa+
R71O3,2026-12-21,track_tile_170,"4_cts (O placement, leaves buf_4 up in 120 um clusters, ECO 0.20)",0.231,0.000,0.086,n/a,n/a,462338,34205,1c48afa+
R71O3,2026-12-21,track_tile_170,"5_route (O placement, leaves buf_4 up in 120 um clusters, ECO 0.20)",-0.151,-3.135,0.096,0,0,465363,34555,1c48afa+
R71O3,2026-12-21,track_tile_170,"5_1_eco (O placement, leaves buf_4 up in 120 um clusters, ECO 0.20)",-0.079,-0.485,0.096,n/a,0,465833,34555,1c48afa+
R71O5,2026-12-21,track_tile_170,"place (O placement, leaves buf_4 up in 90 um clusters, ECO 0.20)",0.326,0.000,0.110,n/a,n/a,451100,33581,1c48afa+
R71O5,2026-12-21,track_tile_170,"4_cts (O placement, leaves buf_4 up in 90 um clusters, ECO 0.20)",0.331,0.000,0.088,n/a,n/a,446388,33109,1c48afa+
R71O5,2026-12-21,track_tile_170,"5_route (O placement, leaves buf_4 up in 90 um clusters, ECO 0.20)",0.032,0.000,0.083,0,0,449750,33513,1c48afa+
R71O5,2026-12-21,track_tile_170,"5_1_eco (O placement, leaves buf_4 up in 90 um clusters, ECO 0.20)",0.169,0.000,0.082,n/a,0,450087,33513,1c48afa+
R72T1,2026-12-21,primula_enc_170,"place (top, medium synthesis, SRAM advance 1.5 ns, release 2.0 tile views)",-0.181,-28.599,-0.674,n/a,n/a,424639,22199,1c48afa+
R72T1,2026-12-21,primula_enc_170,"4_cts (top, medium synthesis, SRAM advance 1.5 ns, release 2.0 tile views)",-0.207,-0.394,0.100,n/a,n/a,454320,24277,1c48afa+
R72T1,2026-12-21,primula_enc_170,"5_route (top, medium synthesis, SRAM advance 1.5 ns, release 2.0 tile views)",-2.173,-179.587,0.084,2,4,460747,24989,1c48afa+
R72T1,2026-12-21,primula_enc_170,"5_1_eco (top, medium synthesis, SRAM advance 1.5 ns, release 2.0 tile views)",-0.654,-27.640,0.101,n/a,0,462338,25098,1c48afa+
R72T3,2026-12-21,primula_enc_170,"place (T1 at high router effort)",-0.180,-28.833,-0.670,n/a,n/a,424639,22199,1c48afa+
R72T3,2026-12-21,primula_enc_170,"4_cts (T1 at high router effort)",0.027,0.000,0.100,n/a,n/a,446424,23641,1c48afa+
R72T3,2026-12-21,primula_enc_170,"5_route (T1 at high router effort)",-2.582,-76.001,0.089,1,4,453544,24348,1c48afa+
R72T3,2026-12-21,primula_enc_170,"5_1_eco (T1 at high router effort)",0.085,0.000,0.101,n/a,0,462030,25005,1c48afa+
R72T2,2026-12-21,primula_enc_170,"4_cts (T1 with leaves buf_4 up in 90 um clusters, skew 0.05; stopped by hand after the tree)",-0.224,-0.489,0.100,n/a,n/a,456773,24228,1c48afa+
R73,2026-12-21,track_tile_170,make hs (5_1_eco),0.169,0.000,0.082,n/a,0,450087,33513,a6f0883
R73,2026-12-21,primula_enc_170,make hs (5_1_eco),0.047,0.000,0.061,n/a,0,458982,24544,a6f0883
R74,2026-12-21,track_tile_170,"sign-off of R73's layouts (FAIL: rtl, 344 array register bits unpaired; record: no row yet)",0.170,0.000,0.085,n/a,0,452522,33695,e5e4aa0+
R74,2026-12-21,primula_enc_170,"sign-off of R73's layouts (FAIL: levels, from the tile; record: no row yet)",0.046,0.000,0.037,n/a,0,463955,24867,8a63c33
R75,2026-12-21,track_tile_170,"make signoff on a clean clone (stopped by hand in the build, once R74 found the rtl check failing)",n/a,n/a,n/a,n/a,n/a,n/a,n/a,8a63c33
R76,2026-12-21,track_tile_170,make signoff on a clean clone (SIGNOFF PASS),0.170,0.000,0.085,n/a,0,452522,33695,9a50bbe
R76,2026-12-21,primula_enc_170,make signoff on a clean clone (SIGNOFF PASS),0.046,0.000,0.037,n/a,0,463955,24867,9a50bbe
R77,2026-12-21,track_tile_170,release sign-off of R76 (SIGNOFF PASS),0.170,0.000,0.085,n/a,0,452522,33695,a8a367e
R77,2026-12-21,primula_enc_170,release sign-off of R76 (SIGNOFF PASS),0.046,0.000,0.037,n/a,0,463955,24867,a8a367e
R78L,2026-12-22,primula_enc_lp,make lp from the mended RTL (ECO stage),0.037,0.000,0.101,n/a,0,460800,24834,35e6abe
R78V0,2026-12-22,primula_enc_170,make hs from the mended RTL (ECO stage; band 63.4% before spares),0.164,0.000,0.101,n/a,0,474056,25725,35e6abe
R78V1,2026-12-22,primula_enc_170,spend slack at the top from placement (route stage; ECO extraction failed),-3.987,-68.949,0.078,14,4,464987,25066,35e6abe+
R78V3,2026-12-22,primula_enc_170,R78V1 with ECO margin 0.1 (route stage; ECO extraction failed),-3.987,-68.949,0.078,14,4,464987,25066,35e6abe+
R78VA,2026-12-22,primula_enc_170,ECO margin 0.1 (ECO stage; band 62.7%),0.095,0.000,0.102,n/a,0,468834,25196,35e6abe+
R78VB,2026-12-22,primula_enc_170,ECO margin 0.05 (ECO stage; band 62.7%),0.045,0.000,0.102,n/a,0,468834,25196,35e6abe+
R78VE,2026-12-22,primula_enc_170,R78VA with spend slack at ECO (ECO stage; equal to R78VA),0.095,0.000,0.102,n/a,0,468834,25196,35e6abe+
R78VC,2026-12-22,primula_enc_170,release 2.0's clock leaves at the top (route stage; ECO extraction failed),-3.758,-96.736,0.047,0,4,455336,24596,35e6abe+
R78VD,2026-12-22,primula_enc_170,hold 0.05 from the tree on and ECO margin 0.1 (ECO stage; band 62.1%),-0.135,-0.978,0.054,n/a,0,464639,24958,35e6abe+
R78VF,2026-12-22,primula_enc_170,hold 0.05 from routing on and ECO margin 0.1 (ECO stage; band 62.3%),0.078,0.000,0.072,n/a,0,466295,24953,35e6abe+
R78H,2026-12-22,primula_enc_170,make hs with the grade's new top margins (ECO stage; equal to R78VF; band 62.8% with spares),0.078,0.000,0.072,n/a,0,466295,24953,33c0ccf
R78L2,2026-12-22,primula_enc_lp,make lp with core_live on rst_reg_n in scan mode (ECO stage; band 62.2%),0.166,0.000,0.099,n/a,0,461696,24828,5284a87
R78H2,2026-12-22,primula_enc_170,make hs with core_live on rst_reg_n in scan mode (ECO stage; band 62.9%),0.159,0.000,0.053,n/a,0,466800,25556,5284a87
R79,2026-12-22,primula_enc_lp,"make signoff on a clean clone (FAIL: constrained, no bound on the shift-mode paths into core_live's reset)",n/a,n/a,n/a,n/a,n/a,n/a,n/a,3eb3480
R80,2026-12-22,track_tile_lp,make signoff on a clean clone (ended in the build by a stop of the machine; no result),n/a,n/a,n/a,n/a,n/a,n/a,n/a,5284a87
R81,2026-12-22,track_tile_lp,make signoff on a clean clone (SIGNOFF PASS),0.035,0.000,0.100,n/a,0,454273,34154,124b8e4
R81,2026-12-22,primula_enc_lp,make signoff on a clean clone (SIGNOFF PASS),0.198,0.000,0.062,n/a,0,466831,25269,124b8e4
R81,2026-12-22,track_tile_170,make signoff on a clean clone (SIGNOFF PASS),0.170,0.000,0.085,n/a,0,452522,33695,124b8e4
R81,2026-12-22,primula_enc_170,"make signoff on a clean clone (FAIL: antenna, one net into a tile pin at 219.3 of 200)",0.159,0.000,0.078,n/a,0,471958,25967,124b8e4
R81E,2026-12-22,primula_enc_170,"antenna ECO stage on R81's layout in its clone, whole sign-off without --record (SIGNOFF PASS; 54 diodes)",0.159,0.000,0.078,n/a,0,472252,26021,3adab6c
R82,2026-12-22,track_tile_lp,make signoff on a clean clone (SIGNOFF PASS),0.035,0.000,0.100,n/a,0,454273,34154,3adab6c
R82,2026-12-22,primula_enc_lp,make signoff on a clean clone (SIGNOFF PASS),0.198,0.000,0.062,n/a,0,466831,25269,3adab6c
R82,2026-12-22,track_tile_170,make signoff on a clean clone (SIGNOFF PASS),0.170,0.000,0.085,n/a,0,452522,33695,3adab6c
R82,2026-12-22,primula_enc_170,make signoff on a clean clone (SIGNOFF PASS; own checks then failed flat timing: crossing skew 162 ps),0.159,0.000,0.078,n/a,0,472252,26021,3adab6c
R83,2026-12-22,track_tile_lp,release sign-off of R82 (SIGNOFF PASS),0.035,0.000,0.100,n/a,0,454273,34154,3adab6c+
R83,2026-12-22,primula_enc_lp,release sign-off of R82 (SIGNOFF PASS),0.198,0.000,0.062,n/a,0,466831,25269,3adab6c+
R83,2026-12-22,track_tile_170,release sign-off of R82 (SIGNOFF PASS),0.170,0.000,0.085,n/a,0,452522,33695,3adab6c+
R84,2026-12-22,primula_enc_170,"make hs with the clock ECO in R82's clone, sign-off with --record and own checks (SIGNOFF PASS; crossing skew 140 ps)",0.159,0.000,0.052,n/a,0,472221,26021,387bd81
R85,2026-12-22,primula_enc_170,release sign-off of R84 (SIGNOFF PASS),0.159,0.000,0.052,n/a,0,472221,26021,387bd81+
R86,2026-12-23,primula_enc_eco3,"make eco3 tries A to G in the work tree (G: setup +0.046 ns in the flow, first sign-off failed electrical and frozen)",0.046,0.000,0.100,n/a,0,468725,24970,b223df2+
R87,2026-12-23,track_tile_eco2,sign-off of release 1.4's tile in the work tree (SIGNOFF PASS),0.040,0.000,0.098,n/a,0,457672,33852,95868f7
R87,2026-12-23,primula_enc_eco3,"make eco3 and sign-off with --record in the work tree, own checks passed (SIGNOFF PASS)",0.053,0.000,0.023,n/a,0,469628,24970,95868f7
R88,2026-12-23,primula_enc_eco3,release sign-off of R87 (SIGNOFF PASS),0.053,0.000,0.023,n/a,0,469628,24970,95868f7
