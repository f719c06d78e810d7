name,figure,value
scrb,bench_stripe_cycles,2048
scrb,cell_area_um2,8423.94
scrb,core_area_um2,25280.1
scrb,die_area_um2,27321.4
scrb,excepted_endpoints,344
scrb,exceptions,10
scrb,hold_slack_ns,0.000202
scrb,max_delays_ns,1
scrb,period_ns,1
scrb,power_mw,44.287
scrb,setup_slack_ns,0.006345
scrb,synth_cells,53151
scrb,timed_endpoints,34372
scrb,wire_length_um,423368
