# fec_decoder clock trees

source flow/config.tcl
set out_dir $build_dir/cts
set report_dir $out_dir/reports
file mkdir $report_dir
file delete -force $report_dir/slack.rpt
set_thread_count $thread_count

read_db $build_dir/place/$design_name.odb
source flow/corners.tcl
set_flow_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Read the SDC with ideal clocks
set ::clock_tree_built 0
read_flow_sdc
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt place

# Build the four trees
# Every clock enters on its own edge (core_clk at the south centre, rx_clk in
# the west middle channel, host_clk in the east output channel, ring_clk at the
# north centre), and each tree is rooted at that pin. The tree builder puts the
# SRAM clock pins and the clock gates of a domain on one tree and its flops on
# another, and pads the flop tree with delay buffers to meet the first. Dummy
# loads are left out because the builder stops on them (CTS-0118).
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_buffer sky130_fd_sc_hd__clkbuf_16
set cluster_size 20
set cluster_diameter 80
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Keep the trunks on the default rule
# With double spacing on the trunk nets, global routing was still in its
# overflow passes after four minutes, against 25 s without the rule, so the
# tree is built without non-default rules.

# Legalize the tree buffers
detailed_placement -max_displacement $max_displacement

# Read the SDC again with the tree built
# Port budgets count from the mean clock arrival, so they move with the tree.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt cts
report_clock_skew -setup > $report_dir/clock_skew.rpt
report_clock_latency > $report_dir/clock_latency.rpt

# Repair setup and then hold at both corners
# The estimate at placement runs ahead of the extracted hold slack, so hold is
# repaired with a margin of 0.1 ns over the SDC's 50 ps uncertainty.
set hold_margin 0.1
set setup_margin 0.0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Legalize the repaired cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# Report clocks and timing at both corners
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt repaired
foreach corner [list $corner_slow $corner_fast] {
  report_clock_latency -scenes $corner > $report_dir/clock_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end > $report_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > $report_dir/hold_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -digits 3 >> $report_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -digits 3 >> $report_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
tee -file $report_dir/area.rpt {report_design_area}

# Save
write_db $out_dir/$design_name.odb
