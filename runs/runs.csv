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
