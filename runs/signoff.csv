name,figure,value
izumo_mdet,bench_cycles,7583
izumo_mdet,bench_solve_rate_msps,64.14
izumo_mdet,cell_area_um2,8045.03
izumo_mdet,core_area_um2,17322.4
izumo_mdet,die_area_um2,17386.1
izumo_mdet,excepted_endpoints,30096
izumo_mdet,exceptions,13
izumo_mdet,hold_slack_ns,0.008255
izumo_mdet,max_delays_ns,10.941
izumo_mdet,period_ns,0.941
izumo_mdet,power_mw,54.1497
izumo_mdet,setup_slack_ns,0.17809
izumo_mdet,synth_cells,43230
izumo_mdet,timed_endpoints,50638
izumo_mdet,wire_length_um,435845
izumo_mdet_1g25,bench_cycles,7593
izumo_mdet_1g25,bench_solve_rate_msps,75.45
izumo_mdet_1g25,cell_area_um2,8045.03
izumo_mdet_1g25,core_area_um2,17322.4
izumo_mdet_1g25,die_area_um2,17386.1
izumo_mdet_1g25,excepted_endpoints,30096
izumo_mdet_1g25,exceptions,13
izumo_mdet_1g25,hold_slack_ns,0.008255
izumo_mdet_1g25,max_delays_ns,10.8
izumo_mdet_1g25,period_ns,0.8
izumo_mdet_1g25,power_mw,63.2291
izumo_mdet_1g25,setup_slack_ns,0.03709
izumo_mdet_1g25,synth_cells,43230
izumo_mdet_1g25,timed_endpoints,50638
izumo_mdet_1g25,wire_length_um,435845
izumo_mdet_compact,bench_cycles,7583
izumo_mdet_compact,bench_solve_rate_msps,64.14
izumo_mdet_compact,cell_area_um2,7738.71
izumo_mdet_compact,core_area_um2,15228.5
izumo_mdet_compact,die_area_um2,15288.2
izumo_mdet_compact,excepted_endpoints,30096
izumo_mdet_compact,exceptions,13
izumo_mdet_compact,hold_slack_ns,0.00735
izumo_mdet_compact,max_delays_ns,10.941
izumo_mdet_compact,period_ns,0.941
izumo_mdet_compact,power_mw,53.8355
izumo_mdet_compact,setup_slack_ns,0.047083
izumo_mdet_compact,synth_cells,39123
izumo_mdet_compact,timed_endpoints,50638
izumo_mdet_compact,wire_length_um,498074
