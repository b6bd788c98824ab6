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
