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

# Take the SRAM clock pins off core_clk
# The tree builder puts macro clock pins on a tree of their own and pads the
# flop tree with delay buffers to match it (1.4 ns in the first trial). The
# pins are hung on the built flop tree instead, below.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^clk[01]$} [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off the clock net"

# Build the four trees
# Every clock enters on its own edge (core_clk at the south centre, rx_clk in
# the west middle channel, host_clk in the east output channel, ring_clk at the
# north centre), and each tree is rooted at that pin. Dummy loads are left out
# because the builder stops on them (CTS-0118).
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

# Hang each SRAM clock pin on the flop tree
# A new buffer beside the pin takes its input from the net that feeds the
# nearest leaf buffer of core_clk's ungated tree, so that the pin is clocked at
# the level of the flops.
set sram_clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*_core_clk" [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
if {[llength $leaf_buffers] == 0} {
  error "cts: no leaf buffer of core_clk found for the SRAM clock pins"
}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_clock_buffer "clkbuf_sram_${index}_core_clk"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block "clknet_sram_${index}_core_clk"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  puts [format "  %s/%s from %s input, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [expr {$nearest_distance / 1000.0}]]
  incr index
}
global_connect

# Buffer the long clock wires
# The first tree left a 1.2 pF branch with a 1.7 ns slew between the root and the clock gates.
repair_clock_nets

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
