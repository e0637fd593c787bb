name,figure,value
rxe,bench_cycles,23772
rxe,bench_payload_gbps,59.58
rxe,cell_area_um2,18731.9
rxe,core_area_um2,65140.6
rxe,die_area_um2,67470.8
rxe,excepted_endpoints,4404
rxe,exceptions,7
rxe,hold_slack_ns,0.017768
rxe,max_delays_ns,4.74
rxe,period_ns,0.74
rxe,power_mw,163.725
rxe,setup_slack_ns,0.033033
rxe,synth_cells,93352
rxe,timed_endpoints,96659
rxe,wire_length_um,1.10678e+06
rxe_1g5,bench_cycles,23692
rxe_1g5,bench_payload_gbps,66.35
rxe_1g5,cell_area_um2,22593.2
rxe_1g5,core_area_um2,65140.6
rxe_1g5,die_area_um2,67470.8
rxe_1g5,excepted_endpoints,4752
rxe_1g5,exceptions,7
rxe_1g5,hold_slack_ns,0.014043
rxe_1g5,max_delays_ns,4.6667
rxe_1g5,period_ns,0.6667
rxe_1g5,power_mw,183.785
rxe_1g5,setup_slack_ns,0.008898
rxe_1g5,synth_cells,108578
rxe_1g5,timed_endpoints,111335
rxe_1g5,wire_length_um,1.29812e+06
rxe_1g5b,bench_cycles,23692
rxe_1g5b,bench_payload_gbps,66.35
rxe_1g5b,cell_area_um2,22717.7
rxe_1g5b,core_area_um2,65140.6
rxe_1g5b,die_area_um2,67470.8
rxe_1g5b,excepted_endpoints,4752
rxe_1g5b,exceptions,7
rxe_1g5b,hold_slack_ns,0.014043
rxe_1g5b,max_delays_ns,4.6667
rxe_1g5b,period_ns,0.6667
rxe_1g5b,power_mw,184.087
rxe_1g5b,setup_slack_ns,0.008384
rxe_1g5b,synth_cells,108578
rxe_1g5b,timed_endpoints,111335
rxe_1g5b,wire_length_um,1.29943e+06
rxe_32g,bench_cycles,39193
rxe_32g,bench_payload_gbps,36.14
rxe_32g,cell_area_um2,18072.3
rxe_32g,core_area_um2,59796.2
rxe_32g,die_area_um2,61964
rxe_32g,excepted_endpoints,4680
rxe_32g,exceptions,7
rxe_32g,hold_slack_ns,0.018714
rxe_32g,max_delays_ns,4.74
rxe_32g,period_ns,0.74
rxe_32g,power_mw,144.555
rxe_32g,setup_slack_ns,0.022947
rxe_32g,synth_cells,86340
rxe_32g,timed_endpoints,98810
rxe_32g,wire_length_um,1.12637e+06
rxe_eco1,bench_cycles,23692
rxe_eco1,bench_payload_gbps,59.78
rxe_eco1,cell_area_um2,21996
rxe_eco1,core_area_um2,65140.6
rxe_eco1,die_area_um2,67470.8
rxe_eco1,excepted_endpoints,4754
rxe_eco1,exceptions,7
rxe_eco1,hold_slack_ns,0.017978
rxe_eco1,max_delays_ns,4.74
rxe_eco1,period_ns,0.74
rxe_eco1,power_mw,168.672
rxe_eco1,setup_slack_ns,0.023797
rxe_eco1,synth_cells,108987
rxe_eco1,timed_endpoints,111336
rxe_eco1,wire_length_um,1.26396e+06
