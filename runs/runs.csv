run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
02_sram_clock_nets,4a7b0ed,signoff,,,,,,,parasitics failed at SS TT FF: 14 clock_sram_* nets unannotated since buffer and net shared a name
02_sram_clock_nets,b47cc6c,signoff,36.2,,2.9,,,,parasitics electrical slack clocks pass; 0 of 118448 nets unannotated; worst slew hold67288/Y 268 ps of 320; hold worst at FF from scan_in[3]
03_clock_tree,3804005,place,-6.0,-13,,,,39723,committed flow on the netlist of 3804005
03_clock_tree,3804005,cts,-27.5,-81,14.7,,,,core_clk 305.7 to 395.7 ps at SS (earliest early to latest late)
03_clock_tree,3804005,route,-10.5,-12,10.3,0,0,,
03_clock_tree,3804005,final,-10.5,,10.3,,,,check-clock fails: insertion 384.2 ps (an SRAM) and skew 51.5 ps at SS; FF 236.1 and 30.1 ps
03_clock_tree,6993dcc,cts,2.7,0,20.0,,,,SLVT tree and ICGx4 SLVT gates; core_clk 248.4 to 318.9 ps at SS
03_clock_tree,6993dcc,route,28.7,0,4.6,0,0,,
03_clock_tree,6993dcc,final,28.7,0,4.6,,,,check-clock passes: insertion 308.7 ps and skew 37.1 ps at SS; FF 205.4 and 23.1 ps; earliest early 232.7 ps
04_engine_columns,6993dcc,place,-6.0,-13,,,,39723,no placement guidance (kept); array to engine nets 49332 um HPWL
04_engine_columns,6993dcc,place,-47.7,-8470,,,,40064,inclusive region per engine column (not kept); array to engine nets 122976 um HPWL
05_power_pads,6211bc0,route,28.7,0,4.6,,0,,stack pads unchanged: M6 0.054 x 0.054 um 0.085 um from a reserved track (0.072 needed); 3 cuts a stack
05_power_pads,6211bc0,final,28.7,0,4.6,,,,DFM 0 of 6 failed with the wide spacing now a check; check-flow passes
06_eco,82f615c,route,28.7,0,4.6,,0,,
06_eco,82f615c,eco,28.7,,16.2,,0,,hold margin 5 ps; 124 hold buffers (121 BUFx2 and 3 BUFx4 RVT) and 33 cells resized; 61 nets routed again
06_eco,82f615c,final,28.7,,16.2,,,,hold at SS 40.9 ps; check-flow and check-dfm pass
07_signoff,6423847,signoff,36.2,0,14.3,,0,18373,SIGNOFF PASS: 28 checks passed; hold at FF; IR drop 0.85%; power 163.8 mW
08_fixed_outline,28d5fc6,final,28.7,,16.2,,0,,freeze layout rebuilt: die 326.862 x 206.280 um; old rule 249 trunk nets; new rule 271 with 22 into clock gates and an 18.7 um run below M6
08_fixed_outline,b9c051d,floorplan,,,,,,,die 326.944 x 206.368 um fixed; 59.8% at placement start; M9 straps symmetric (VSS 4.752 + 10.24k um)
08_fixed_outline,b9c051d,place,-45.0,-10856,,,,,fixed outline moved pins and straps; engines' half rounds 45 ps short at placement
08_fixed_outline,b9c051d,cts,-22.9,-152,16.9,,,,core_clk at SS insertion 330.2 ps skew 26.7 ps
08_fixed_outline,b9c051d,route,25.0,0,9.3,,0,,336 clock trunk nets on M6 and M7
08_fixed_outline,b9c051d,final,25.0,,9.3,,,,no ECO round (hold over 5 ps); insertion 319.3 ps skew 36.7 ps at SS; DFM 0 of 6 failed; longest trunk run below M6 0.3 um
09_clock_trunks,28d5fc6+f4cb2cf,route,13.2,0,5.0,,0,,new trunk rule on the freeze outline (separate work tree): 271 trunk nets
09_clock_trunks,28d5fc6+f4cb2cf,final,13.2,,15.4,,,,158 hold buffers in the ECO round; insertion 309.0 ps skew 37.9 ps at SS; longest trunk run below M6 0.3 um
10_signoff_record,b9c051d,signoff,33.0,0,5.9,,0,18526,SIGNOFF PASS with --record: 28 passed; hold at FF from scan_in[3]; power 163.5 mW; die 67470.8 um2
10_signoff_record,9fcc79c,eco,25.0,,19.2,,0,,ECO hold margin 15 ps: 2426 hold buffers (2425 BUFx2 and 1 BUFx4 RVT) and 1010 resized; 1946 nets routed again
10_signoff_record,9fcc79c,signoff,33.0,0,17.8,,0,18732,SIGNOFF PASS with --record: 28 passed; hold at FF; IR drop 0.83%; power 163.7 mW; 3051 s at -j 8
11_clean_checkout,7bfdcfe,signoff,33.0,0,17.8,,0,18732,make signoff on a clean checkout: SIGNOFF PASS 29 passed with record and goals; own checks pass; 60 min 53 s; same DEF as 9fcc79c
11_clean_checkout,7bfdcfe,equivalence,,,,,,,make equivalence on the clean-checkout build: final netlist equals the RTL (32 s)
12_drc_draws,9fcc79c,drc,,,,,0,,drc alone with seeds 101 to 104: 0 violations each; 139 windows each; 339 of 693 windows with the default draw
13_release,09c284b,release,33.0,0,17.8,,0,18732,make release on the clean clone moved to 09c284b: SIGNOFF PASS with --release (29 passed; nothing open); own checks pass; every bad input fails its check; 66 min 17 s
14_eco1,6d83d81,eco1,-317.9,,14.8,,1594,,first ECO run: added cells piled in the die centre; 2861 hold buffers on 1.0 shift paths; stopped on router violations
14_eco1,2163351,eco1,-148.6,,19.2,,0,,second: places from the result registers and held 1.0 nets; the counters' carry chain 15 gates deep from the event registers
14_eco1,2163351,eco1,25.0,0,19.2,,0,,third: logic synthesized for 450 ps; closed with 487 cells added; the models showed sts_valid +82 ps and scan_mode +19.9 fF against 1.0
14_eco1,217043c,signoff-part,25.0,,,,,,third run's layout: parasitics failed on 185 nets and power could not run (added registers named with plain brackets)
14_eco1,1e46d93,eco1,23.2,0,19.2,,0,,fourth: 17 tap buffers and 20 ps setup margin on the added paths
14_eco1,1e46d93,eco1,23.2,0,19.2,,0,18793,fifth: names escaped; 496 cells added (390 logic; 17 taps; 89 hold); 0 moved; equivalence proved; own checks pass
14_eco1,a7b1da1,signoff,32.3,0,17.8,,0,18793,signoff run signoff/rxe_eco1.toml --record: SIGNOFF PASS 29 passed; cells added 496 moved 0 removed 0; nets rerouted 783; power 163.9 mW
15_release_1_1,a7b1da1,release,32.3,0,17.8,,0,18793,make release on a fresh clone: SIGNOFF PASS with --release at rxe (29 passed) and rxe_eco1 (30 passed; record 17/17); own checks pass on both layouts; every bad input fails its check; 123 min 25 s
16_drc_eco1,a7b1da1,drc,,,,,0,,drc alone on the 1.1 layout with seeds 201 to 209: 0 violations each; with the default draw 429 of 693 windows read; the last draws still added 9 to 17 windows
17_rxe_32g_first_pass,fed854b,synth,-51,,,,,13008,rxe_32g first synthesis at 740 ps: 72265 cells; 19796 flops; clock missed by 51 ps by the synthesis estimate
17_rxe_32g_first_pass,33e0f24,place,11.6,0,,,,,no band region; 1438 row crossings of 1969 free M6 tracks; record read registers 80 of 512 in the band
17_rxe_32g_first_pass,fed854b,place,12.3,0,,,,,band region over the bank and link boundary registers (not kept): 2280 row crossings
17_rxe_32g_first_pass,fed854b,place,19.7,0,,,,,band region with the logic cells the read registers drive (not kept): 2193 row crossings
17_rxe_32g_first_pass,fed854b,place,3.4,0,,,,,band region over the whole context controller (not kept): 1921 row crossings
17_rxe_32g_first_pass,33e0f24,final,12.2,0,19.3,,0,,placer's pin order: insertion 297.6 ps; skew 35.3 ps; 2694 hold buffers
17_rxe_32g_first_pass,33e0f24,signoff,16.6,0,17.5,,0,14902,signoff run signoff/rxe_32g.toml --record: SIGNOFF PASS 28 passed; payload 36.13 Gb/s; power 141.4 mW; IR 0.81%
17_rxe_32g_first_pass,ff3de15,final,17.7,0,18.7,,0,,rxe's pin order kept: insertion 288.5 ps; skew 27.0 ps; 2640 hold buffers; 1541 row crossings
17_rxe_32g_first_pass,ff3de15,signoff,22.7,0,16.1,,0,15020,signoff run --record: SIGNOFF FAIL 27 passed; electrical failed: hold39799/Y slew 320.8 ps of 320 at SS
17_rxe_32g_first_pass,baf19f1,signoff,22.7,0,16.1,,0,15020,ECO round repairs slew after hold: SIGNOFF PASS 28 passed; payload 36.13 Gb/s; power 141.9 mW; IR 0.83%
19_drc_eco1_more,736bb25,drc,,,,,0,,drc alone on the 1.1 layout with seeds 210 to 220: 0 violations each; 502 of 693 windows read with the earlier draws; 18 unread windows with standard cells
20_rxe_32g_closure,160f841,floorplan,,,,,,,first-pass die 313.632 x 197.664 um stopped by the new mirrored-pin rule: both sides put mirrored pins 0.024 um off the 0.048 um pin tracks
20_rxe_32g_closure,3bb0285,final,8.2,0,15.5,,0,,die 313.888 x 197.408 um (61964.0 um2): insertion 308.2 ps; skew 39.1 ps; 2535 hold buffers; 1542 row crossings
20_rxe_32g_closure,3bb0285,signoff,16.2,0,14.5,,0,15035,signoff run --record: SIGNOFF PASS 28 passed; payload 36.13 Gb/s; power 142.0 mW; IR 0.83%; port skew 23.0 ps
21_release_1_2,3580e44,signoff,33.0,0,17.8,,0,18732,make release on a clean clone: rxe SIGNOFF PASS 30 passed (release 1.0 rebuilt; DEF 98ab763a... as released)
21_release_1_2,3580e44,signoff,32.3,0,17.8,,0,18793,make release on a clean clone: rxe_eco1 SIGNOFF PASS 32 passed (release 1.1 rebuilt; DEF 99ac5438... as released)
21_release_1_2,3580e44,signoff,16.2,0,14.5,,0,15035,make release on a clean clone: rxe_32g SIGNOFF PASS 29 passed; release 1.2; DEF 3ed74ed3...; all bad inputs fail; 3 h 35 min
19_drc_eco1_more,9f74781,drc,,,,,0,,seeds 221 and 222 on the 1.1 layout: 0 violations each; 511 of 693 windows read over 23 draws; 17 unread windows with standard cells
22_drc_rxe_32g,9f74781,drc,,,,,0,,drc alone on the rxe_32g layout with seeds 301 to 312: 0 violations each; 383 of 640 windows read with the default draw; 32 unread windows with standard cells
21_release_1_2,9f74781,ci,,,,,,,clean clone with the 1.2 guards: ci: 14 passed, 0 failed in 31 min 47 s; all three DEF digests OK; each moved pin fails
23_rxe_1g5_closure,a8ce35f,retime,-49.9,-12184,,,,,1.1 routed layout re-timed at 666.7 ps (SS func) unchanged: 760 failing endpoints; round stage two 588 (-46.4 ps); shift 0
23_rxe_1g5_closure,c043db0,synth,,,,,,36684,rxe_1g5 first synthesis at 666.7 ps: 94491 cells; start utilisation 60.2% (gate 64%)
23_rxe_1g5_closure,c043db0,place,-86.2,-28214,,,,,first placement: 869 failing endpoints (ideal clocks); round stage two 615
23_rxe_1g5_closure,c043db0,final,-2.1,-2,18.9,,0,,first layout: one round-stage-two endpoint 2.1 ps short; insertion 331.9 ps skew 49.3 ps; SLVT 21.9%
23_rxe_1g5_closure,c043db0,signoff,6.4,0,18.4,,,,--only slack electrical on the first layout: slack PASS 36 of 36
23_rxe_1g5_closure,037be15,final,-25.1,-875,7.6,,0,,trial: setup margin 10 ps from placement on: another tree (308.5 ps; 34.4 ps); worse
23_rxe_1g5_closure,037be15,final,1.2,0,17.5,,0,,trial: high repair effort in every stage (7 threads): tree 301.3 ps; port-register arrivals west -15.3 east -11.6 ps: clock check fails
23_rxe_1g5_closure,037be15,final,-1.5,-2,18.9,,0,,trial: first pass with the ECO at high repair effort and 20% of area worth a percent of period: 0.6 ps gained
23_rxe_1g5_closure,cdfa917,final,6.1,0,14.1,,0,,first pass with the ECO's SLVT swap on paths under 5 ps: 25 cells; own checks pass; equivalence proved
23_rxe_1g5_closure,e52a374,signoff,11.6,0,,,0,,record run on the swapped layout stopped: clocks FAIL port_skew 34.5 ps (limit 33.3 ps at 666.7 ps) on 12 link boundary registers under a BUFx4 branch; every other finished group passed
23_rxe_1g5_closure,7f44aff,final,6.1,0,14.7,,0,,ECO round mends the tree (two branch buffers to BUFx12f; root BUFx8) and swaps 22 cells to SLVT: port-register skew 8.7 ps (flow); arrivals -6.2 +3.3 -7.7 ps of 1.0's; skew 54.5 ps
23_rxe_1g5_closure,af04c1b,ci,,,,,,,clean clone beside sign-off runs and trial layouts: ci: 18 passed, 0 failed in 45 min 40 s; 1.0 1.1 1.2 DEF digests OK with the new flow scripts
23_rxe_1g5_closure,7f44aff,signoff,11.6,0,14.7,,0,19127,SIGNOFF PASS rxe_1g5 29 passed (record): port skew 10.8 ps; IR 0.88%; 66.13 Gb/s; 178.0 mW (132.0 without the SRAMs counted twice); 79 min 57 s at 8 cores
23_rxe_1g5_closure,7f44aff,ci,,,,,,,clean clone with the machine idle: ci: 18 passed, 0 failed in 36 min 8 s (three lanes; released lane 36.1 min, derivative 24.9, grade 28.8); DEF digests of 1.0 1.1 1.2 OK
24_release_1_3,0118e2e,signoff,33.0,0,17.8,,0,18732,release run first invocation (four lanes at 4 cores; two DRC draws beside): rxe SIGNOFF PASS 30 and rxe_32g SIGNOFF PASS 30 with own checks and bad inputs; rxe_1g5 and rxe_eco1 sign-off runs killed for want of memory at 08:17
24_release_1_3,0118e2e,signoff,32.3,0,17.8,,0,18793,release run second invocation (two lanes at 6 cores): rxe_eco1 SIGNOFF PASS 32 with own checks and bad inputs; rxe_1g5 killed again at 09:29 (48.1 GB in use); 16 GB swap added
24_release_1_3,0118e2e,signoff,11.6,0,14.7,,0,19127,release run third invocation (grade lane at 10 cores): rxe_1g5 SIGNOFF PASS 30 with --release; own checks; generated files; 1.0 arrivals; lef-tracks and every bad input pass; four DEF digests as released
24_release_1_3,feaefc4,ci,,,,,,,clean clone beside the release run's last lane: ci: 19 passed; 0 failed in 27 min 25 s (four lanes)
25_drc_rxe_1g5,66c4342,drc,,,,,0,,seeds 401 and 402 on the grade's final layout: 0 violations each; 274 of 693 windows read with the default draw; 154 unread windows hold standard cells
24_release_1_3,feaefc4,ci,,,,,,,clean clone with the machine idle: ci: 19 passed; 0 failed in 25 min 5 s (four lanes: released 20.8; ECO function 17.4; derivative 21.8; grade 25.1 min); four DEF digests OK and each moved-pin copy fails
26_rxe_1g5b_spares,c237165,spare,,,,,0,,first spare stage: 72 groups and 968 cells; spare flops could take SRAM tap nets (macros counted as register sinks); spare check failed distance at one cell 35.05 um
26_rxe_1g5b_spares,09efa81,spare,4.6,0,14.7,,0,,cover pass: 78 groups and 1058 cells; spare check worst 29.81 um; 0 1.3 cells changed; flow setup +4.6 ps (1.3 +6.1) hold +14.7 ps
26_rxe_1g5b_spares,db1a9f9,signoff,10.2,0,14.7,,0,19252,signoff -j 4 on the 09efa81 layout: 28 passed; failed goals cells_added 980 (goal 902 left out both tie cells); 83.2 min; peak 23.6 GB resident
26_rxe_1g5b_spares,95369d3,signoff,10.2,0,14.7,,0,19252,signoff --record -j 8 on the final layout (3 fab_clk spare flops): SIGNOFF PASS 29; 42.8 min; peak 29.4 GB resident; frozen 0 moved resized removed; 980 added; nets_rerouted 684
26_rxe_1g5b_spares,e0f20b9,ci,,,,,,,clean clone with the machine idle: ci: 22 passed; 0 failed in 20 min 30 s (five lanes: released 14.2; ECO function 11.9; derivative 14.1; grade 16.8; revision B 20.5 min)
25_drc_rxe_1g5,062c8df,drc,,,,,0,,seeds 403 and 404 on the grade's final layout: 0 violations each; 348 of 693 windows read over 5 draws; 96 unread windows hold standard cells
26_rxe_1g5b_spares,062c8df,drc,,,,,0,,seeds 501 and 502 on revision B's final layout: 0 violations each; 280 of 693 windows read over 3 draws; 161 unread windows hold standard cells
26_rxe_1g5b_spares,d16e268,ci,,,,,,,clean clone with the machine idle: ci: 22 passed; 0 failed in 19 min 29 s (released 13.4; ECO function 10.8; derivative 13.4; grade 15.6; revision B 19.5 min)
27_fix,e6315bb,route,-13.1,-116,10.9,0,0,,rxe_1g5 with the fix: placement -66.9 ps; tree -18.0 ps; ECO round stopped at its placement check (padding beside a locked scan flop after a clock buffer upsize)
27_fix,e6315bb,final,5.1,0,10.8,0,0,,rxe_1g5 with the fix after the ECO round legalises again with every cell free: 3003 hold buffers; 748 cells to SLVT; final FF hold 10.8 ps
27_fix,057f55c,final,26.7,0,19.2,0,0,,rxe_eco1 laid out anew by the flow of 1.0 with pins from the 1.0 LEF; the first layout's pins had moved (pin order differed from line 3)
27_fix,057f55c,final,13.2,0,19.0,0,0,,rxe_32g laid out anew with pins from the 1.2 LEF; the first layout's pins had moved (657 LEF differences)
27_fix,9cb8897,final,1.7,0,10.8,0,0,,rxe_1g5b on the grade's new layout: 81 groups; 1103 spare cells; worst distance 30.05 um; DEF 4ed215e1
27_fix,5c2d7ce,signoff,10.4,0,10.4,,0,18976,rxe_1g5 signoff --record -j 8: SIGNOFF PASS 29 in 106 min beside other work; port skew 16.6 ps; IR 0.90%; power 178.2 mW; mutants 27 of 30 and 18 of 20
27_fix,b0420fa,ci,,,,,,,clean clone beside this build's last early run: ci: 23 passed; 0 failed in 55 min 35 s (six lanes; flows after function groups)
27_fix,9cb8897,signoff,,,,,0,,rxe_1g5b signoff --record -j 10: 23 checks passed (frozen 7 of 7; slack 36 of 36; drc; lvs; ir) in 51 min; exception audit; clocks; routing and goals not ended at the landing
27_fix,43960ac,signoff,33.2,0,16.7,,0,18848,rxe_eco1 signoff --record -j 12: SIGNOFF PASS 31 in 101 min; port skew 14.1 ps; IR 0.81%; power 165.5 mW; mutants 28 of 30 and 18 of 20
27_fix,43960ac,signoff,16.5,0,19.0,,0,15124,rxe_32g signoff --record -j 12: SIGNOFF PASS 28 in 55 min; port skew 22.6 ps; IR 0.88%; power 142.3 mW; mutants 28 of 30 and 18 of 20
28_fix_three,d656b47,final,3.1,0,18.8,0,0,,rxe_eco1 laid out with the mend of the three faults: setup -63.8 ps at placement; +3.1 ps final
28_fix_three,d656b47,final,26.6,0,19.2,0,0,,rxe_32g laid out with the mend: floorplan check FAIL 2174 signals cross the rows' east end against 1969 free M6 tracks (was 1472); equivalence inconclusive
28_fix_three,283c2ab,final,5.5,0,16.9,0,0,,rxe_1g5 with the mend and the second hold repair after the SLVT swap: 1959 cells swapped; 3166 hold buffers after it; SLVT 21.4%; checks pass
28_fix_three,283c2ab,final,1.4,0,16.9,0,0,,rxe_1g5b spare stage on that grade: 81 groups; 1103 cells; 0 router violations
28_fix_three,d656b47,place,-8.6,,,,,,rxe_32g band region trials at placement: none 2174 crossings; context controller 3270; whole intake 1970 (-51.6 ps); intake and one level 1991 (-77.0 ps); two levels 2185 (-38.7 ps)
28_fix_three,799a780,ci,,,,,,,clean clone with the mend backed out and the open runs in make fix-open: ci: 23 passed; 0 failed in 48 min 44 s
29_mend,7734e0c,place,-4.9,-97,,,,,rxe_32g with the mend and the tweak and residual read registers behind the bank mux: 1513 signals cross the rows' east end against 1969 free M6 tracks (77%; 2174 before)
29_mend,7734e0c,final,20.1,0,18.8,0,0,,rxe_eco1 with the whole fix: setup -74.4 ps at placement; 1503 crossings; SLVT 14.3%; equivalence proved
29_mend,7734e0c,final,18.2,0,19.4,0,0,,rxe_32g with the whole fix: 1525 crossings on the routed layout; SLVT 13.5%; equivalence proved
29_mend,7734e0c,final,0.8,0,17.0,0,0,,rxe_1g5 with the whole fix: -115.8 ps at placement; 6699 cells swapped to SLVT in two rounds; 3211 hold buffers after the swap; SLVT 20.4%; equivalence proved
29_mend,7734e0c,final,0.9,0,17.0,0,0,,rxe_1g5b spare stage on that grade: 81 groups; 1103 cells; 0 grade cells changed; equivalence proved
29_mend,f3e3220,ci,,,,,,,clean clone: ci: 23 passed; 0 failed in 48 min 26 s (a run on 21ae1e4 stopped at 1.1's floorplan group test; mended in f3e3220)
29_mend,282bd18,signoff,4.0,,16.5,,0,22181,rxe_1g5 signoff --record -j 10: SIGNOFF PASS 29 in 100 min; port skew 19.1 ps; IR 0.90%; power 181.5 mW
29_mend,ec56db3,signoff,24.4,,17.0,,0,17635,rxe_32g signoff --record -j 12: SIGNOFF PASS 28 in 71 min; port skew 23.0 ps; IR 0.86%; power 142.9 mW
29_mend,ec56db3,signoff,29.0,,18.4,,0,21483,rxe_eco1 signoff --record -j 12: SIGNOFF PASS 31 in 141 min; port skew 21.7 ps; IR 0.82%; power 165.8 mW
29_mend,ec56db3,signoff,4.1,,16.5,,0,22312,rxe_1g5b signoff --record -j 10: SIGNOFF PASS 29 in 117 min; port skew 19.8 ps; IR 0.90%; power 181.8 mW
29_mend,ec56db3,drc,,,,,0,,rxe_1g5 DRC draws 401 and 402 at 3 cores: 0 violations each; 277 of 693 windows read with the default draw
29_mend,ec56db3,drc,,,,,0,,rxe_32g DRC draws 301 and 302 at 3 cores: 0 violations each; 252 of 640 windows read with the default draw
30_chains,6946049,sim,,,,,,,fix-open on the fixed levels: 9 of 9 chain runs failed (slowest k+28; k+28; k+36)
30_chains,6061bcb,sim,,,,,,,fix-runs 30 of 30 passed (slowest k+6); fix-bad 10 of 10 failed without the fix; 75 probe seeds with 0 late pairs
30_chains,5b45803,final,-0.8,,17.0,0,0,,rxe_1g5 with the pass of superseded frame ends: queue entry gate enables at SS; the pass was left out
30_chains,867a49b,final,2.3,0,16.2,0,0,,rxe_eco1 with the mend of long chains: setup -43.6 ps at placement; SLVT 13.6%; equivalence proved
30_chains,867a49b,final,13.1,0,19.3,0,0,,rxe_32g with the mend of long chains: skew 53.4 ps at SS; SLVT 13.4%; equivalence proved
30_chains,867a49b,final,5.4,0,17.5,0,0,,rxe_1g5 with the mend of long chains and the DMA gate's feed buffer taken out: 203 cells to SLVT; port arrivals W +6.6 E +6.2 N -0.8 ps
30_chains,867a49b,final,2.9,0,17.5,0,0,,rxe_1g5b spare stage on that grade: 82 groups; 1118 cells; 0 grade cells changed
30_chains,6061bcb,signoff,17.4,,18.5,,0,,rxe_32g signoff --record -j 8: SIGNOFF FAIL 27 passed; port skew 40.1 ps over 37.0 ps at two link boundary registers
31_port_skew,c64ed68,final,13.1,0,19.3,0,0,18022,rxe_32g with clock buffers over 50 ps at SS upsized in the ECO round: clkbuf_6_2__f_core_clk BUFx6f to BUFx12f; flow skew 44.7 ps insertion 310.8 ps at SS; equivalence proved
31_port_skew,c64ed68,signoff,17.4,,17.9,,0,18022,rxe_32g signoff --only clocks,record -j 8: clocks passed; port skew 30.6 ps of 37.0 ps; record had no figure
31_port_skew,c64ed68,signoff,17.4,,17.9,,0,18022,rxe_32g signoff --record -j 8: SIGNOFF PASS 28 passed; port skew 30.6 ps; 143.1 mW; IR 0.91%; record renewed (cell area +2.2% from the mend's RTL; excepted endpoints +20 from 11 more reset registers in shift mode)
32_new_exchanges,74dd997,ci,,,,,,,CI stopped at the floorplan gate: utilisation at placement start 64.3% on rxe_eco1 and 64.4% on rxe_1g5 with eight inherit registers (band 56% to 64%)
32_new_exchanges,86a5d38,sim,,,,,,,fix-runs 39 of 39 passed; fix-bad 13 of 13 failed without the fix; random chains seeds 1 to 40: rxe_eco1 and rxe_1g5 40 of 40; rxe_32g 37 of 40 (4 k+8; 17 k+16; 31 k+16)
32_new_exchanges,493e07e,final,13.6,0,18.9,0,0,,rxe_eco1 with four per-exchange inherit registers and the fold: util 63.9%; setup -16.3 ps at placement; SLVT 15.2%; skew 33.8 ps; equivalence proved
32_new_exchanges,493e07e,final,14.9,0,18.4,0,0,,rxe_32g with the same RTL: util 63.9%; skew 42.6 ps at SS; SLVT 12.7%; equivalence proved
32_new_exchanges,493e07e,final,5.1,0,16.0,0,0,,rxe_1g5 with the same RTL: setup -25.9 ps after routing; 4816 cells to SLVT; port arrivals W +4.3 E +8.8 N -3.6 ps; equivalence proved
32_new_exchanges,493e07e,final,4.4,0,16.0,0,0,,rxe_1g5b spare stage on that grade: 79 groups; 1073 cells; 0 grade cells changed; equivalence proved
32_new_exchanges,493e07e,signoff,3.1,,15.7,,0,22364,rxe_1g5 signoff --record -j 10: SIGNOFF PASS 29 in 63 min; port skew 21.2 ps; IR 0.92%; power 182.3 mW
32_new_exchanges,493e07e,signoff,21.8,,17.6,,0,21634,rxe_eco1 signoff --record -j 12: SIGNOFF PASS 31 in 63 min; port skew 17.1 ps; IR 0.80%; power 166.0 mW
32_new_exchanges,d4b03c4,signoff,,,,,,,rxe_32g signoff --only lock,design,bench,mutants,coverage -j 3 with turnaround_one_word in the bench: passed; mutants 26 of 30 and 18 of 20 (25 of 30 before)
32_new_exchanges,493e07e,signoff,2.6,,15.7,,0,22490,rxe_1g5b signoff --record -j 11: SIGNOFF FAIL 28 passed; goals: cells_added 994 against the pinned 1022 of the earlier layout
32_new_exchanges,472f9cf,signoff,2.6,,15.7,,0,22490,rxe_1g5b signoff --record -j 12: SIGNOFF PASS 29 in 60 min; port skew 21.1 ps; IR 0.92%; power 182.6 mW
32_new_exchanges,8f4ef2e,ci,,,,,,,make ci on a clean clone with an empty HOME: 23 passed and 0 failed in 33 min (the run on ba998cd failed at the front unit testbench and the derivative's mutants)
33_one_word_hold,e381f9b,sim,,,,,,,RTL before this round: turnaround_five_new_exchanges k+10; turnaround_new_exchange_chains seed 26 k+13 (rxe_eco1 rxe_32g) and k+16 (rxe_1g5); turnaround_retire_chain k+8; random chains 4/17/31 on rxe_32g k+8/k+16/k+16
33_one_word_hold,507c1b6,sim,,,,,,,inherit tweak in the header's entry alone: five new exchanges and new exchange chains pass on all levels; random chains 4/17/31 on rxe_32g and the retire chain still late
33_one_word_hold,ca100cf,sim,,,,,,,with the one-word hold: fix-runs 57 of 57; fix-bad 19 of 19 failed without the fix; random chains 1-40 and new exchange chains 2-12 on three levels 153 of 153
33_one_word_hold,ca100cf,signoff,,,,,,,mutants only: rxe_32g 25 of 30 with turnaround_one_word in its bench (survivor 29 now leaves every frame right); 26 of 30 with tweak_key in its place; rxe_eco1 26 and 17; rxe_1g5 26 and 16
33_one_word_hold,c961c3e,final,19.9,0,18.8,0,0,,rxe_eco1: synthesis 109001 cells; util 63.8%; setup -51.5 ps at placement; SLVT 19.7%; skew 44.3 ps; equivalence proved
33_one_word_hold,c961c3e,final,18.4,0,19.7,0,0,,rxe_32g: synthesis 86354 cells; util 63.9%; SLVT 14.1%; skew 48.0 ps; equivalence proved
33_one_word_hold,c961c3e,final,3.9,0,16.3,0,0,,rxe_1g5: util 63.9%; ECO swap 1624 cells then a second swap of 7 after the hold repair; port arrivals W +19.7 E +24.5 N +25.3 ps over the 10 ps bound
33_one_word_hold,2165195,signoff,22.9,,18.7,,0,18072,rxe_32g signoff --record -j 14: SIGNOFF PASS 28 in 32 min; port skew 28.8 ps; IR 0.83%; power 144.6 mW
33_one_word_hold,2165195,signoff,23.8,,18.0,,0,21996,rxe_eco1 signoff --record -j 14: SIGNOFF PASS 31 in 62 min beside the grade's layout runs; port skew 26.9 ps; IR 0.84%; power 168.7 mW
33_one_word_hold,0024377,final,5.1,0,15.7,0,0,,rxe_1g5 with the AHB box, BUFx16f root, AHB gate feeds and the last setup repair: port arrivals W +1.7 E +3.7 N +7.3 ps; SLVT 22.6%; skew 42.2 ps; equivalence proved
33_one_word_hold,0024377,final,3.4,0,15.7,0,0,,rxe_1g5b spare stage on that grade: 78 groups; 1058 cells; 0 grade cells changed; equivalence proved
33_one_word_hold,c93a33a,ci,,,,,,,make ci on a clean clone with an empty HOME: 23 passed and 0 failed in 52 min beside revision B's sign-off (the run on f4faa88 stopped at ci-unit on the new ports)
33_one_word_hold,d847e67,signoff,8.9,,14.0,,0,22593,rxe_1g5 signoff --record -j 12: SIGNOFF PASS 29 in 59 min; port skew 25.8 ps; IR 0.95%; power 183.8 mW
33_one_word_hold,d847e67,signoff,8.4,,14.0,,0,22718,rxe_1g5b signoff --record -j 14: SIGNOFF PASS 29 in 69 min beside the CI dry run; port skew 26.2 ps; IR 0.95%; power 184.1 mW; 980 spares counted
