Run,Commit,Level,Stage reached,WNS (ns),TNS (ns),Hold (ns),Overflow,DRC,Cell area (um2),Record
R01,9948017,ulc_remote,synthesis,-1.50,n/a,n/a,n/a,n/a,n/a,r01_first_synthesis.rst
R02,55d6dbf,ulc_remote,GDS,+0.286,0.0,+0.051,0,0,n/a,r02_first_layout.rst
R02,55d6dbf,huambo_ulc (scratch netlist),GDS,-1.021,n/a,-0.091,784 congested entries,0,n/a,r02_first_layout.rst
R03,8c4deb7,huambo_ulc,clock tree,+0.638,0.0,-0.035,n/a,n/a,n/a,r03_top_rtl_timing.rst
R04,9e12541,huambo_ulc (bench),mutants,n/a,n/a,n/a,n/a,n/a,n/a,r04_mutants.rst
R05,4c92602,ulc_remote,sign-off,+0.216,0.0,+0.055,0,0,760529,r05_ulc_remote_signoff.rst
R06,99073a0,ulc_remote,GDS,+0.197,0.0,+0.070,0,0,763180,r06_clock_closure.rst
R06,99073a0,huambo_ulc,GDS,+0.742,0.0,+0.088,0,0,635361,r06_clock_closure.rst
R07,957351d,huambo_ulc,GDS,+0.742,0.0,+0.088,226 congested entries,0,n/a,r07_top_scan_stitch.rst
R08,88aed35,ulc_remote,sign-off PASS,+0.214,0.0,+0.051,0,0,763180,r08_ulc_remote_signoff.rst
R09,88aed35,huambo_ulc,sign-off FAIL (antenna),+0.847,0.0,+0.093,226 congested entries,0,635361,r09_huambo_ulc_signoff.rst
R10,18da833,huambo_ulc,GDS,+0.758,0.0,+0.088,226 congested entries,0,638665,r10_top_antennas.rst
R11,18da833,huambo_ulc,sign-off PASS,+0.871,0.0,+0.092,226 congested entries,0,638665,r11_huambo_ulc_signoff.rst
R12,56dea89,ulc_remote (trial),GDS,+0.213,0.0,+0.078,0,0,763919,r12_global_route_overflow.rst
R12,56dea89,huambo_ulc (trial),detailed route,+0.253,0.0,+0.074,1,0,n/a,r12_global_route_overflow.rst
R13,9f4d159,both (flow check),check,n/a,n/a,n/a,n/a,n/a,n/a,r13_flow_checks.rst
R14,88aed35,ulc_remote (IR drop),analysis,n/a,n/a,n/a,n/a,n/a,n/a,r14_ir_drop.rst
R15,0db19a3,huambo_ulc (four-state),simulation,n/a,n/a,n/a,n/a,n/a,n/a,r15_four_state_east_bins.rst
R16,56dea89,both (mutants),mutants,n/a,n/a,n/a,n/a,n/a,n/a,r16_mutants_and_prach_level.rst
R17,9160711,ulc_remote,sign-off PASS (clean build),+0.270,0.0,+0.076,0,0,763919,r17_clean_signoff_9160711.rst
R17,9160711,huambo_ulc,sign-off PASS (clean build),+0.825,0.0,+0.104,35,0,637923,r17_clean_signoff_9160711.rst
R18,4664df8,ulc_remote,sign-off PASS (clean build),+0.246,0.0,+0.077,0,0,763799,r18_clean_signoff_4664df8.rst
R18,4664df8,huambo_ulc,sign-off PASS (clean build),+0.558,0.0,+0.106,2,0,646962,r18_clean_signoff_4664df8.rst
R19,4664df8,ulc_remote,release PASS,+0.246,0.0,+0.077,0,0,763799,r19_release.rst
R19,4664df8,huambo_ulc,release PASS,+0.558,0.0,+0.106,2,0,646962,r19_release.rst
R20,caacf74,both (mutants),mutants,n/a,n/a,n/a,n/a,n/a,n/a,r20_surviving_mutants.rst
R21,798b633,huambo_ulc,finish (flow; trials at global route),+0.674,0.0,+0.104,0,0,638458,r21_top_overflow_closed.rst
R22,798b633,ulc_remote,sign-off PASS (clean build),+0.246,0.0,+0.077,0,0,763799,r22_clean_signoff_798b633.rst
R22,798b633,huambo_ulc,sign-off PASS (clean build),+0.562,0.0,+0.101,0,0,638458,r22_clean_signoff_798b633.rst
R23,798b633,ulc_remote,release PASS,+0.246,0.0,+0.077,0,0,763799,r23_release.rst
R23,798b633,huambo_ulc,release PASS,+0.562,0.0,+0.101,0,0,638458,r23_release.rst
R24,e1be287,ulc_remote,route (flow; area recovery and new outline),+0.165,0.0,+0.065,0,0,688474,r24_area_recovery.rst
R24,e1be287,huambo_ulc,route (flow; area recovery and new outline),+0.243,0.0,+0.097,0,0,540836,r24_area_recovery.rst
R25,a94057a,ulc_remote,sign-off FAIL (rtl check cannot read the RTL; clean build),+0.190,0.0,+0.063,0,0,688474,r25_clean_signoff_a94057a.rst
R25,a94057a,huambo_ulc,sign-off FAIL (rtl and levels; mutants open; clean build),+0.422,0.0,+0.100,0,0,540836,r25_clean_signoff_a94057a.rst
R26,c405f97,ulc_remote,sign-off PASS (clean build),+0.160,0.0,+0.095,0,0,690827,r26_clean_signoff_c405f97.rst
R26,c405f97,huambo_ulc,sign-off OPEN (mutants listed; clean build),+0.371,0.0,+0.102,0,0,553143,r26_clean_signoff_c405f97.rst
R27,c405f97,ulc_remote,release PASS,+0.160,0.0,+0.095,0,0,690827,r27_release.rst
R27,c405f97,huambo_ulc,release FAIL (mutants),+0.371,0.0,+0.102,0,0,553143,r27_release.rst
R28,7bf763d,both,CI (make ci) 8 of 8 passed,+0.139 / +0.170,0.0,+0.085 / +0.083,0,0,n/a,r28_ci_7bf763d.rst
R29,76597ce,ulc_remote,sign-off PASS (clean build),+0.160,0.0,+0.095,0,0,690914,r29_clean_signoff_76597ce.rst
R29,76597ce,huambo_ulc,sign-off PASS (clean build; flat timing +0.089 / +0.059),+0.352,0.0,+0.107,0,0,543787,r29_clean_signoff_76597ce.rst
R30,76597ce,ulc_remote,release PASS,+0.160,0.0,+0.095,0,0,690914,r30_release.rst
R30,76597ce,huambo_ulc,release FAIL (mutants by the twelve locked runs),+0.352,0.0,+0.107,0,0,543787,r30_release.rst
R31,984b2f1,both,CI (make ci) 8 of 8 passed,+0.139 / +0.224,0.0,+0.085 / +0.093,0,0,n/a,r31_ci_984b2f1.rst
R32,bb96278,both,CI (make ci) 8 of 8 passed,+0.139 / +0.224,0.0,+0.085 / +0.093,0,0,n/a,r32_ci_bb96278.rst
R33,b5d0ff3,ulc_remote,sign-off PASS (clean build; views from corner parasitics; pins from files),+0.160,0.0,+0.095,0,0,691339,r33_clean_signoff_b5d0ff3.rst
R33,b5d0ff3,huambo_ulc,sign-off PASS (clean build; flat timing +0.125 / +0.027 sign-off set and +0.078 / +0.061 hand-off set),+0.428,0.0,+0.108,0,0,545666,r33_clean_signoff_b5d0ff3.rst
R34,b5d0ff3,ulc_remote,release PASS,+0.160,0.0,+0.095,0,0,691339,r33_clean_signoff_b5d0ff3.rst
R34,b5d0ff3,huambo_ulc,release PASS,+0.428,0.0,+0.108,0,0,545666,r33_clean_signoff_b5d0ff3.rst
R35,2924133,both,CI (make ci) 8 of 8 passed,+0.139 / +0.184,0.0,+0.085 / +0.076,0,0,n/a,r33_clean_signoff_b5d0ff3.rst
R36,d0b890d,ulc_remote,sign-off PASS (clean build of release 1.2; figures equal to R33),+0.160,0.0,+0.095,0,0,691339,r36_release_1_2_1_d0b890d.rst
R36,d0b890d,huambo_ulc,sign-off PASS (clean build of release 1.2),+0.428,0.0,+0.108,0,0,545666,r36_release_1_2_1_d0b890d.rst
R36,d0b890d,ulc_remote_eco,sign-off PASS (ECO of release 1.2.1: 171 cells added; 62 removed; 439 nets rerouted),+0.160,0.0,+0.094,0,0,692290,r36_release_1_2_1_d0b890d.rst
R36,d0b890d,huambo_ulc_eco,sign-off OPEN (frozen: tool row; top unchanged; flat timing +0.125 / +0.027),+0.428,0.0,+0.108,0,0,545666,r36_release_1_2_1_d0b890d.rst
R37,d0b890d,ulc_remote,release PASS,+0.160,0.0,+0.095,0,0,691339,r36_release_1_2_1_d0b890d.rst
R37,d0b890d,huambo_ulc,release PASS,+0.428,0.0,+0.108,0,0,545666,r36_release_1_2_1_d0b890d.rst
R37,d0b890d,ulc_remote_eco,release PASS,+0.160,0.0,+0.094,0,0,692290,r36_release_1_2_1_d0b890d.rst
R37,d0b890d,huambo_ulc_eco,release FAIL (frozen: tool row; nothing may be open),+0.428,0.0,+0.108,0,0,545666,r36_release_1_2_1_d0b890d.rst
R38,d0b890d,both,CI (make ci) 9 of 9 passed in 1672 s,+0.139 / +0.184,0.0,+0.085 / +0.076,0,0,n/a,r36_release_1_2_1_d0b890d.rst
R39,a628105,ulc_remote,sign-off PASS (clean build of release 1.2; figures equal to R33),+0.160,0.0,+0.095,0,0,691339,r39_release_1_2_2_a628105.rst
R39,a628105,huambo_ulc,sign-off PASS (clean build of release 1.2),+0.428,0.0,+0.108,0,0,545666,r39_release_1_2_2_a628105.rst
R39,a628105,ulc_remote_eco,sign-off PASS (ECO of release 1.2.1 rebuilt; figures equal to R36),+0.160,0.0,+0.094,0,0,692290,r39_release_1_2_2_a628105.rst
R39,a628105,huambo_ulc_eco,sign-off PASS (frozen from release 1.2's top as a netlist),+0.428,0.0,+0.108,0,0,545666,r39_release_1_2_2_a628105.rst
R39,a628105,ulc_remote_eco2,sign-off PASS (ECO of release 1.2.2: 193 cells added; 170 removed; 564 nets rerouted),+0.160,0.0,+0.095,0,0,692495,r39_release_1_2_2_a628105.rst
R39,a628105,huambo_ulc_eco2,sign-off PASS (frozen from release 1.2's top as a netlist; flat timing +0.125 / +0.027),+0.428,0.0,+0.108,0,0,545666,r39_release_1_2_2_a628105.rst
R40,480f8ee,ulc_remote,release PASS,+0.160,0.0,+0.095,0,0,691339,r39_release_1_2_2_a628105.rst
R40,480f8ee,huambo_ulc,release PASS,+0.428,0.0,+0.108,0,0,545666,r39_release_1_2_2_a628105.rst
R40,480f8ee,ulc_remote_eco,release PASS,+0.160,0.0,+0.094,0,0,692290,r39_release_1_2_2_a628105.rst
R40,480f8ee,huambo_ulc_eco,release PASS,+0.428,0.0,+0.108,0,0,545666,r39_release_1_2_2_a628105.rst
R40,480f8ee,ulc_remote_eco2,release PASS,+0.160,0.0,+0.095,0,0,692495,r39_release_1_2_2_a628105.rst
R40,480f8ee,huambo_ulc_eco2,release PASS,+0.428,0.0,+0.108,0,0,545666,r39_release_1_2_2_a628105.rst
R41,480f8ee,both,CI (make ci) 9 of 9 passed in 812 s (two lanes),+0.139 / +0.184,0.0,+0.085 / +0.076,0,0,n/a,r39_release_1_2_2_a628105.rst
R42,cbd165c,ulc_remote,trial sign-off PASS on the new outline with spare cells (before the ratio threshold of 0.20 ns),+0.156,0.0,+0.049,0,0,695660,r42_release_1_3_layout.rst
R42,cbd165c,huambo_ulc,trial sign-off: 30 passed; record failed on the new die (column margin trials +0.00 to +0.10),+0.396,0.0,+0.057,0,0,542420,r42_release_1_3_layout.rst
R43,ca91ed7,ulc_remote,sign-off PASS (first clean build of release 1.3; 1 congested gcell before detailed routing),+0.156,0.0,+0.050,1,0,697620,r43_release_1_3_ca91ed7.rst
R43,ca91ed7,huambo_ulc,sign-off PASS (clean build; flat +0.118 / +0.030 sign-off set and +0.054 / +0.052 hand-off set; column margin +0.08),+0.478,0.0,+0.075,0,0,546397,r43_release_1_3_ca91ed7.rst
R44,46d9ba8,both,CI (make ci) failed at check-flow (spare flip-flops counted unclocked; 1 congested gcell in the partition) after 4 steps passed,+0.127 / +0.346,0.0,+0.074 / +0.096,1 / 0,0,n/a,r43_release_1_3_ca91ed7.rst
R45,515c4ea,ulc_remote,sign-off PASS (clean build of record of release 1.3; 229 rows; 32 spare clusters),+0.161,0.0,+0.078,0,0,697388,r45_release_1_3_515c4ea.rst
R45,515c4ea,huambo_ulc,sign-off PASS (clean build; flat +0.085 / +0.045 sign-off set and +0.058 / +0.060 hand-off set; column margin +0.08),+0.358,0.0,+0.086,0,0,541502,r45_release_1_3_515c4ea.rst
R47,7974241,both,CI (make ci) 8 of 8 passed in 884 s (two lanes),+0.123 / +0.201,0.0,+0.074 / +0.090,0,0,n/a,r45_release_1_3_515c4ea.rst
R46,6796d8c,ulc_remote,release PASS (build of R45),+0.161,0.0,+0.078,0,0,697388,r45_release_1_3_515c4ea.rst
R46,6796d8c,huambo_ulc,release PASS (build of R45),+0.358,0.0,+0.086,0,0,541502,r45_release_1_3_515c4ea.rst
R48,f8d68cd,ulc_remote,flow to GDS (mended RTL; 1 congested gcell at the east pins with Metal2 at 0.25),+0.224,0.0,+0.085,1,0,709441,r48_release_1_3_1_trials.rst
R48,39c67b9,ulc_remote,flow to GDS (Metal2 at 0.2),+0.221,0.0,+0.091,0,0,709668,r48_release_1_3_1_trials.rst
R48,f8d68cd,huambo_ulc,flow to GDS (mended RTL),+0.201,0.0,+0.101,0,0,550883,r48_release_1_3_1_trials.rst
R49,d35bf23,ulc_remote,sign-off PASS (clean build of record of release 1.3.1),+0.264,0.0,+0.091,0,0,709668,r49_release_1_3_1_d35bf23.rst
R49,d35bf23,huambo_ulc,sign-off PASS (clean build; flat +0.146 / +0.032 sign-off set and +0.051 / +0.083 hand-off set; column margin +0.00),+0.378,0.0,+0.103,0,0,551275,r49_release_1_3_1_d35bf23.rst
R50,79cc752,ulc_remote,release PASS (build of R49),+0.264,0.0,+0.091,0,0,709668,r49_release_1_3_1_d35bf23.rst
R50,79cc752,huambo_ulc,release PASS (build of R49),+0.378,0.0,+0.103,0,0,551275,r49_release_1_3_1_d35bf23.rst
R51,2c6f2f1,both,CI (make ci) 8 of 8 passed in 1396 s (two lanes),+0.194 / +0.249,0.0,+0.002 / +0.073,0,0,n/a,r49_release_1_3_1_d35bf23.rst
R52,5e6e228,ulc_remote,sign-off PASS (clean build of record of release 1.3.2),+0.153,0.0,+0.082,0,0,712010,r52_release_1_3_2_5e6e228.rst
R52,5e6e228,huambo_ulc,sign-off PASS (clean build; flat +0.127 / +0.028 sign-off set and +0.048 / +0.070 hand-off set; column margin +0.10),+0.427,0.0,+0.094,0,0,546882,r52_release_1_3_2_5e6e228.rst
R53,23e90f0,ulc_remote,release PASS (build of R52),+0.153,0.0,+0.082,0,0,712010,r52_release_1_3_2_5e6e228.rst
R53,23e90f0,huambo_ulc,release PASS (build of R52),+0.427,0.0,+0.094,0,0,546882,r52_release_1_3_2_5e6e228.rst
R54,b403672,both,CI (make ci) 8 of 8 passed in 1238 s (two lanes),+0.188 / +0.187,0.0,+0.097 / +0.096,0,0,n/a,r52_release_1_3_2_5e6e228.rst
R55,a5f1f2e,ulc_remote,route (first build of the mended RTL; 3 congested gcells at the channel east of the peaks memory),+0.139,0.0,+0.091,3,0,712203,r55_release_1_3_3_layout.rst
R55,98ac552,ulc_remote,route (that channel kept free while placing),+0.276,0.0,+0.089,0,0,709242,r55_release_1_3_3_layout.rst
R55,98ac552,huambo_ulc,route (combiner alone in its block at 45%; column margin +0.08),+0.239,0.0,+0.066,0,0,548092,r55_release_1_3_3_layout.rst
R55,2f03f08,huambo_ulc,route (occasion tracker in the block at 42%; column margin +0.14),+0.218,0.0,+0.100,0,0,551393,r55_release_1_3_3_layout.rst
R55,2f03f08,both,sign-off timing checks alone (flat +0.116 / +0.068 sign-off set),+0.339 / +0.418,0.0,+0.081 / +0.105,0,n/a,n/a,r55_release_1_3_3_layout.rst
R56,00bdbcd,ulc_remote,sign-off PASS (first clean build of release 1.3.3),+0.220,0.0,+0.085,0,0,708803,r57_release_1_3_3_25fddf0.rst
R56,00bdbcd,huambo_ulc,sign-off FAIL (mutants 25 of 30; hand-off clock report out of memory; stopped in DRC),n/a,n/a,n/a,0,n/a,547245,r57_release_1_3_3_25fddf0.rst
R57,25fddf0,ulc_remote,sign-off PASS (clean build of record of release 1.3.3),+0.220,0.0,+0.085,0,0,708803,r57_release_1_3_3_25fddf0.rst
R58,25fddf0,both,CI (make ci) 8 of 8 passed in 1399 s (two lanes),+0.180 / +0.114,0.0,+0.040 / +0.092,0,0,n/a,r57_release_1_3_3_25fddf0.rst
R59,25fddf0,ulc_remote,release PASS (build of R57),+0.220,0.0,+0.085,0,0,708803,r57_release_1_3_3_25fddf0.rst
R57,25fddf0,huambo_ulc,sign-off PASS (clean build; flat +0.061 / +0.049 sign-off set and +0.054 / +0.072 hand-off set; column margin +0.14),+0.407,0.0,+0.108,0,0,547245,r57_release_1_3_3_25fddf0.rst
R59,25fddf0,huambo_ulc,release PASS (build of R57),+0.407,0.0,+0.108,0,0,547245,r57_release_1_3_3_25fddf0.rst
R60,17b8311,ulc_remote,route (first build of the commit queue; trial),+0.196,0.0,+0.089,0,0,729206,r60_release_1_3_4_trials.rst
R60,17b8311,huambo_ulc,route (first build of the commit queue; column margin +0.10; flat hold +0.065; trial),+0.222,0.0,+0.093,0,0,567849,r60_release_1_3_4_trials.rst
R60,3f51be3,ulc_remote,route (2 congested gcells at the channel east of the peak memory; trial),+0.240,0.0,+0.076,2,0,730927,r60_release_1_3_4_trials.rst
R60,3f51be3,ulc_remote,route (Metal2 0.1 and Metal3 0.25; trial),+0.233,0.0,+0.076,0,0,730962,r60_release_1_3_4_trials.rst
R60,3f51be3,huambo_ulc,route (column margin +0.08; flat hold +0.016; trial),+0.276,0.0,+0.097,0,0,562504,r60_release_1_3_4_trials.rst
R60,3658d76,ulc_remote,route (0.2 ns ratio-path hold uncertainty in the repairs; trial),+0.236,0.0,+0.093,0,0,735347,r60_release_1_3_4_trials.rst
R60,3658d76,huambo_ulc,route (column margin +0.10; flat hold +0.069; trial),+0.176,0.0,+0.076,0,0,564195,r60_release_1_3_4_trials.rst
R61,ccdd78f,ulc_remote,sign-off PASS (clean build of record of release 1.3.4),+0.375,0.0,+0.083,0,0,735347,r61_release_1_3_4_ccdd78f.rst
R61,ccdd78f,huambo_ulc,sign-off OPEN (clean build; mutants 25 of 30 listed in pending; the configuration run again after a refused first start; flat +0.160 / +0.069 sign-off set and +0.094 / +0.072 hand-off set; column margin +0.10),+0.463,0.0,+0.102,0,0,564195,r61_release_1_3_4_ccdd78f.rst
R62,ccdd78f,both,CI (make ci) 8 of 8 passed in 984 s (two lanes),+0.236 / +0.176,0.0,+0.093 / +0.076,0,0,n/a,r61_release_1_3_4_ccdd78f.rst
R63,ccdd78f,ulc_remote,release PASS (build of R61),+0.375,0.0,+0.083,0,0,735347,r61_release_1_3_4_ccdd78f.rst
R63,ccdd78f,huambo_ulc,release FAIL (build of R61; mutants 25 of 30; 30 checks passed),+0.463,0.0,+0.102,0,0,564195,r61_release_1_3_4_ccdd78f.rst
