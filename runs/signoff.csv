name,figure,value
izumo_mdet,bench_cycles,7582
izumo_mdet,bench_solve_rate_msps,64.14
izumo_mdet,cell_area_um2,7756.68
izumo_mdet,core_area_um2,17322.4
izumo_mdet,die_area_um2,17386.1
izumo_mdet,excepted_endpoints,30056
izumo_mdet,exceptions,13
izumo_mdet,hold_slack_ns,0.007187
izumo_mdet,max_delays_ns,10.941
izumo_mdet,period_ns,0.941
izumo_mdet,power_mw,64.4476
izumo_mdet,setup_slack_ns,0.041094
izumo_mdet,synth_cells,39179
izumo_mdet,timed_endpoints,50594
izumo_mdet,wire_length_um,387223
izumo_mdet_eco1,bench_cycles,7582
izumo_mdet_eco1,bench_solve_rate_msps,64.14
izumo_mdet_eco1,cell_area_um2,7760.12
izumo_mdet_eco1,core_area_um2,17322.4
izumo_mdet_eco1,die_area_um2,17386.1
izumo_mdet_eco1,excepted_endpoints,30059
izumo_mdet_eco1,exceptions,13
izumo_mdet_eco1,hold_slack_ns,0.007187
izumo_mdet_eco1,max_delays_ns,10.941
izumo_mdet_eco1,period_ns,0.941
izumo_mdet_eco1,power_mw,64.4502
izumo_mdet_eco1,setup_slack_ns,0.041112
izumo_mdet_eco1,synth_cells,39406
izumo_mdet_eco1,timed_endpoints,50599
izumo_mdet_eco1,wire_length_um,388326
