name,figure,value
fec_decoder,bench_cycles_per_packet,79.95
fec_decoder,cell_area_um2,896764
fec_decoder,core_area_um2,6.79207e+06
fec_decoder,die_area_um2,6.90961e+06
fec_decoder,excepted_endpoints,10171
fec_decoder,exceptions,25
fec_decoder,hold_slack_ns,0.05125
fec_decoder,max_delays_ns,12.66
fec_decoder,period_ns,12.66
fec_decoder,power_mw,145.777
fec_decoder,setup_slack_ns,0.324423
fec_decoder,synth_cells,68140
fec_decoder,timed_endpoints,58250
fec_decoder,wire_length_um,6.17919e+06
