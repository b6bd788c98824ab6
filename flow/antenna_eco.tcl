# fec_decoder antenna ECO on the routed database

source flow/config.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
set_thread_count $thread_count

read_db $out_dir/$design_name.routed.odb
source flow/corners.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Repair the antennas that detailed routing left, then route the changed nets
set diode_cell sky130_fd_sc_hd__diode_2
tee -file $report_dir/antenna_eco_before.rpt {check_antennas}
repair_antennas $diode_cell -iterations 1
global_connect
# Free the wires of a pin that the diodes left without an access point, and route again
set block [ord::get_db_block]
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  set route_text ""
  if {![catch {tee -variable route_text {detailed_route -output_drc $report_dir/drc_eco.rpt -verbose 1 -droute_end_iter 16}} message]} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} "$route_text $message" -> pin_name]} {
    error $message
  }
  set slash [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "antenna_eco: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  puts "Freeing the wires of [$net getName] for $pin_name"
  odb::dbWire_destroy [$net getWire]
}
tee -file $report_dir/antenna_eco.rpt {check_antennas}
write_db $out_dir/$design_name.eco.odb
