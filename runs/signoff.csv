name,figure,value
scrb,bench_stripe_cycles,2048
scrb,cell_area_um2,8127.05
scrb,core_area_um2,25964.6
scrb,die_area_um2,27973.1
scrb,excepted_endpoints,25976
scrb,exceptions,11
scrb,hold_slack_ns,0.008345
scrb,max_delays_ns,11
scrb,period_ns,1
scrb,power_mw,43.0204
scrb,setup_slack_ns,0.041583
scrb,synth_cells,55460
scrb,timed_endpoints,44186
scrb,wire_length_um,405490
scrb_1100,bench_stripe_cycles,2048
scrb_1100,cell_area_um2,8130.39
scrb_1100,core_area_um2,25964.6
scrb_1100,die_area_um2,27973.1
scrb_1100,excepted_endpoints,344
scrb_1100,exceptions,10
scrb_1100,hold_slack_ns,0.009273
scrb_1100,max_delays_ns,0.909
scrb_1100,period_ns,0.909
scrb_1100,power_mw,45.8515
scrb_1100,setup_slack_ns,0.020858
scrb_1100,synth_cells,55461
scrb_1100,timed_endpoints,35640
scrb_1100,wire_length_um,415932
