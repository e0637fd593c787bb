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
