name,figure,value
izumo_mdet,bench_cycles,7582
izumo_mdet,bench_solve_rate_msps,64.14
izumo_mdet,cell_area_um2,7956.23
izumo_mdet,core_area_um2,17322.4
izumo_mdet,die_area_um2,17386.1
izumo_mdet,excepted_endpoints,30059
izumo_mdet,exceptions,13
izumo_mdet,hold_slack_ns,0.005035
izumo_mdet,max_delays_ns,10.941
izumo_mdet,period_ns,0.941
izumo_mdet,power_mw,67.2474
izumo_mdet,setup_slack_ns,0.176549
izumo_mdet,synth_cells,41918
izumo_mdet,timed_endpoints,50599
izumo_mdet,wire_length_um,477077
izumo_mdet_1g25,bench_cycles,7593
izumo_mdet_1g25,bench_solve_rate_msps,75.45
izumo_mdet_1g25,cell_area_um2,7956.23
izumo_mdet_1g25,core_area_um2,17322.4
izumo_mdet_1g25,die_area_um2,17386.1
izumo_mdet_1g25,excepted_endpoints,30059
izumo_mdet_1g25,exceptions,13
izumo_mdet_1g25,hold_slack_ns,0.005035
izumo_mdet_1g25,max_delays_ns,10.8
izumo_mdet_1g25,period_ns,0.8
izumo_mdet_1g25,power_mw,78.6935
izumo_mdet_1g25,setup_slack_ns,0.035549
izumo_mdet_1g25,synth_cells,41918
izumo_mdet_1g25,timed_endpoints,50599
izumo_mdet_1g25,wire_length_um,477077
izumo_mdet_1g25_eco2,bench_cycles,7593
izumo_mdet_1g25_eco2,bench_solve_rate_msps,75.45
izumo_mdet_1g25_eco2,cell_area_um2,7956.23
izumo_mdet_1g25_eco2,core_area_um2,17322.4
izumo_mdet_1g25_eco2,die_area_um2,17386.1
izumo_mdet_1g25_eco2,excepted_endpoints,30072
izumo_mdet_1g25_eco2,exceptions,13
izumo_mdet_1g25_eco2,hold_slack_ns,0.005309
izumo_mdet_1g25_eco2,max_delays_ns,10.8
izumo_mdet_1g25_eco2,period_ns,0.8
izumo_mdet_1g25_eco2,power_mw,78.693
izumo_mdet_1g25_eco2,setup_slack_ns,0.035549
izumo_mdet_1g25_eco2,synth_cells,42098
izumo_mdet_1g25_eco2,timed_endpoints,50614
izumo_mdet_1g25_eco2,wire_length_um,477365
izumo_mdet_eco2,bench_cycles,7582
izumo_mdet_eco2,bench_solve_rate_msps,64.14
izumo_mdet_eco2,cell_area_um2,7956.23
izumo_mdet_eco2,core_area_um2,17322.4
izumo_mdet_eco2,die_area_um2,17386.1
izumo_mdet_eco2,excepted_endpoints,30072
izumo_mdet_eco2,exceptions,13
izumo_mdet_eco2,hold_slack_ns,0.005309
izumo_mdet_eco2,max_delays_ns,10.941
izumo_mdet_eco2,period_ns,0.941
izumo_mdet_eco2,power_mw,67.2473
izumo_mdet_eco2,setup_slack_ns,0.176549
izumo_mdet_eco2,synth_cells,42098
izumo_mdet_eco2,timed_endpoints,50614
izumo_mdet_eco2,wire_length_um,477365
