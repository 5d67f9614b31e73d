name,figure,value
daqing_prs,bench_line_rate_gbps,204.02
daqing_prs,cell_area_um2,13367
daqing_prs,core_area_um2,37855.9
daqing_prs,die_area_um2,39570.7
daqing_prs,excepted_endpoints,8
daqing_prs,exceptions,4
daqing_prs,hold_slack_ns,0.009825
daqing_prs,max_delays_ns,1.111
daqing_prs,period_ns,1.111
daqing_prs,power_mw,125.634
daqing_prs,setup_slack_ns,0.017565
daqing_prs,synth_cells,67683
daqing_prs,timed_endpoints,49480
daqing_prs,wire_length_um,966290
