name,figure,value
spc_chain,bench_cancellation_db,39.8
spc_chain,bench_msps_min,245.733
spc_chain,bench_spur_db,-61.6
spc_chain,cell_area_um2,2664.07
spc_chain,core_area_um2,4590.95
spc_chain,die_area_um2,4898.88
spc_chain,excepted_endpoints,216
spc_chain,exceptions,16
spc_chain,hold_slack_ns,0.012964
spc_chain,max_delays_ns,13.8345
spc_chain,period_ns,1
spc_chain,power_mw,8.00958
spc_chain,setup_slack_ns,0.014523
spc_chain,synth_cells,15368
spc_chain,timed_endpoints,12722
spc_chain,wire_length_um,84307.1
spc_chain16,bench_cancellation_db,41.1
spc_chain16,bench_msps_min,245.733
spc_chain16,bench_spur_db,-67
spc_chain16,cell_area_um2,2208.42
spc_chain16,core_area_um2,3825.79
spc_chain16,die_area_um2,4115.06
spc_chain16,excepted_endpoints,216
spc_chain16,exceptions,16
spc_chain16,hold_slack_ns,0.015731
spc_chain16,max_delays_ns,13.8345
spc_chain16,period_ns,1
spc_chain16,power_mw,7.90536
spc_chain16,setup_slack_ns,0.027896
spc_chain16,synth_cells,12540
spc_chain16,timed_endpoints,10778
spc_chain16,wire_length_um,69627.4
spc_chain21,bench_cancellation_db,41.1
spc_chain21,bench_msps_min,245.733
spc_chain21,bench_spur_db,-67
spc_chain21,cell_area_um2,2156.47
spc_chain21,core_area_um2,3825.79
spc_chain21,die_area_um2,4115.06
spc_chain21,excepted_endpoints,216
spc_chain21,exceptions,16
spc_chain21,hold_slack_ns,0.014686
spc_chain21,max_delays_ns,13.8345
spc_chain21,period_ns,1
spc_chain21,power_mw,7.45987
spc_chain21,setup_slack_ns,0.02568
spc_chain21,synth_cells,12890
spc_chain21,timed_endpoints,9828
spc_chain21,wire_length_um,69458.4
spc_top,bench_cancellation_db,39.8
spc_top,bench_msps_min,245.733
spc_top,bench_spur_db,-61.6
spc_top,cell_area_um2,1939.78
spc_top,core_area_um2,52836.2
spc_top,die_area_um2,54032.2
spc_top,excepted_endpoints,368
spc_top,exceptions,17
spc_top,hold_slack_ns,0.009751
spc_top,max_delays_ns,30.5345
spc_top,period_ns,1
spc_top,power_mw,181.811
spc_top,setup_slack_ns,0.030586
spc_top,synth_cells,6935
spc_top,timed_endpoints,16574
spc_top,wire_length_um,226292
spc_top16,bench_cancellation_db,41.1
spc_top16,bench_msps_min,245.733
spc_top16,bench_spur_db,-67
spc_top16,cell_area_um2,2116.18
spc_top16,core_area_um2,49488.1
spc_top16,die_area_um2,50661.8
spc_top16,excepted_endpoints,368
spc_top16,exceptions,17
spc_top16,hold_slack_ns,0.014867
spc_top16,max_delays_ns,30.5345
spc_top16,period_ns,1
spc_top16,power_mw,154.004
spc_top16,setup_slack_ns,0.018747
spc_top16,synth_cells,7739
spc_top16,timed_endpoints,15760
spc_top16,wire_length_um,227318
spc_top21,bench_cancellation_db,41.1
spc_top21,bench_msps_min,245.733
spc_top21,bench_spur_db,-67
spc_top21,cell_area_um2,2181.53
spc_top21,core_area_um2,49488.1
spc_top21,die_area_um2,50661.8
spc_top21,excepted_endpoints,368
spc_top21,exceptions,17
spc_top21,hold_slack_ns,0.013023
spc_top21,max_delays_ns,30.5345
spc_top21,period_ns,1
spc_top21,power_mw,150.883
spc_top21,setup_slack_ns,0.038441
spc_top21,synth_cells,7945
spc_top21,timed_endpoints,15902
spc_top21,wire_length_um,237942
spc_top_eco,bench_cancellation_db,39.8
spc_top_eco,bench_msps_min,245.733
spc_top_eco,bench_spur_db,-61.6
spc_top_eco,cell_area_um2,2151.37
spc_top_eco,core_area_um2,52836.2
spc_top_eco,die_area_um2,54032.2
spc_top_eco,excepted_endpoints,368
spc_top_eco,exceptions,17
spc_top_eco,hold_slack_ns,0.008526
spc_top_eco,max_delays_ns,30.5345
spc_top_eco,period_ns,1
spc_top_eco,power_mw,182.155
spc_top_eco,setup_slack_ns,0.000488
spc_top_eco,synth_cells,7874
spc_top_eco,timed_endpoints,17326
spc_top_eco,wire_length_um,240254
spc_top_eco12,bench_cancellation_db,39.8
spc_top_eco12,bench_msps_min,245.733
spc_top_eco12,bench_spur_db,-61.6
spc_top_eco12,cell_area_um2,2153.5
spc_top_eco12,core_area_um2,52836.2
spc_top_eco12,die_area_um2,54032.2
spc_top_eco12,excepted_endpoints,368
spc_top_eco12,exceptions,17
spc_top_eco12,hold_slack_ns,0.008489
spc_top_eco12,max_delays_ns,30.5345
spc_top_eco12,period_ns,1
spc_top_eco12,power_mw,182.357
spc_top_eco12,setup_slack_ns,0.038607
spc_top_eco12,synth_cells,7744
spc_top_eco12,timed_endpoints,17406
spc_top_eco12,wire_length_um,263430
