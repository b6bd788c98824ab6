name,figure,value
fec_decoder,bench_cycles_per_packet,79.95
fec_decoder,cell_area_um2,833170
fec_decoder,core_area_um2,6.79207e+06
fec_decoder,die_area_um2,6.90961e+06
fec_decoder,excepted_endpoints,9880
fec_decoder,exceptions,25
fec_decoder,hold_slack_ns,0.06115
fec_decoder,max_delays_ns,12.66
fec_decoder,period_ns,12.66
fec_decoder,power_mw,136.897
fec_decoder,setup_slack_ns,0.159337
fec_decoder,synth_cells,64612
fec_decoder,timed_endpoints,52951
fec_decoder,wire_length_um,6.07461e+06
