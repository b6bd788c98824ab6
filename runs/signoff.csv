name,figure,value
fec_decoder,bench_cycles_per_packet,79.95
fec_decoder,cell_area_um2,903909
fec_decoder,core_area_um2,6.79207e+06
fec_decoder,die_area_um2,6.90961e+06
fec_decoder,excepted_endpoints,10127
fec_decoder,exceptions,25
fec_decoder,hold_slack_ns,0.019914
fec_decoder,max_delays_ns,12.66
fec_decoder,period_ns,12.66
fec_decoder,power_mw,146.409
fec_decoder,setup_slack_ns,0.158967
fec_decoder,synth_cells,67353
fec_decoder,timed_endpoints,58225
fec_decoder,wire_length_um,6.55171e+06
fec_decoder-eco1,bench_cycles_per_packet,79.95
fec_decoder-eco1,cell_area_um2,904265
fec_decoder-eco1,core_area_um2,6.79207e+06
fec_decoder-eco1,die_area_um2,6.90961e+06
fec_decoder-eco1,excepted_endpoints,10127
fec_decoder-eco1,exceptions,25
fec_decoder-eco1,hold_slack_ns,0.019888
fec_decoder-eco1,max_delays_ns,12.66
fec_decoder-eco1,period_ns,12.66
fec_decoder-eco1,power_mw,146.416
fec_decoder-eco1,setup_slack_ns,0.158953
fec_decoder-eco1,synth_cells,68089
fec_decoder-eco1,timed_endpoints,58225
fec_decoder-eco1,wire_length_um,6.55946e+06
