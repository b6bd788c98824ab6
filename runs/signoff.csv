name,figure,value
fec_decoder,bench_cycles_per_packet,79.95
fec_decoder,cell_area_um2,897356
fec_decoder,core_area_um2,6.79207e+06
fec_decoder,die_area_um2,6.90961e+06
fec_decoder,excepted_endpoints,10213
fec_decoder,exceptions,25
fec_decoder,hold_slack_ns,0.057619
fec_decoder,max_delays_ns,12.66
fec_decoder,period_ns,12.66
fec_decoder,power_mw,145.633
fec_decoder,setup_slack_ns,0.325787
fec_decoder,synth_cells,67819
fec_decoder,timed_endpoints,58191
fec_decoder,wire_length_um,6.09198e+06
