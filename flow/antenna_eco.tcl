# fec_decoder antenna repair on the routed database

source flow/config.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
set_thread_count $thread_count

# Count the repair rounds done
# Detailed routing leaves some long met3 and met4 wires joined to their driver
# only above the gate's layer, and drops some jumpers of the global repair, so
# diodes go in on the routed wires. A round costs a detailed route of about
# six minutes on four threads, so at most three run.
set antenna_rounds 3
set round_file $report_dir/antenna_round.txt
set round 0
if {[file exists $round_file]} {
  set channel [open $round_file]
  set round [string trim [read $channel]]
  close $channel
}
set diode_cell sky130_fd_sc_hd__diode_2

# Read the repaired design again after a stopped detailed route
# An incremental detailed_route can stop with DRT-1231 on a pin of a net that
# was not touched (RESET_B of three scan flops on run frozen-3), and routing
# again in the same session kept the stopped attempt's shorts. A new session
# therefore destroys the wires of the nets on those pins and routes again.
set pins_file $report_dir/no_access_pins.txt
if {[file exists $pins_file]} {
  read_db $out_dir/$design_name.antenna.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set block [ord::get_db_block]
  set channel [open $pins_file]
  foreach pin_name [split [string trim [read $channel]] "\n"] {
    set slash [string last "/" $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "Freeing the wires of [$net getName] for $pin_name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
} else {
  # Check the routed design
  read_db $out_dir/$design_name.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
  puts "Antenna nets after $round repair rounds: $antenna_nets"
  if {$antenna_nets == 0 || $round >= $antenna_rounds} {
    exit
  }

  # Put diodes on the nets over the ratio
  remove_fillers
  repair_antennas $diode_cell -iterations 1
  global_connect
  write_db $out_dir/$design_name.antenna.odb
}

# Route in detail
# Exit code 3 asks make for another session.
set drc_report $report_dir/drc.rpt
set route_passes 16
set route_text ""
if {[catch {tee -variable route_text [list detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter $route_passes]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_text]
  if {$pins eq ""} {
    error $message
  }
  set channel [open $pins_file a]
  foreach {match pin_name} $pins {
    puts $channel $pin_name
  }
  close $channel
  puts "Detailed routing stopped on pins without access; routing again in a new session"
  exit 3
}
file delete $pins_file $out_dir/$design_name.antenna.odb
set channel [open $round_file w]
puts $channel [incr round]
close $channel
write_db $out_dir/$design_name.routed.odb

# Fill the empty sites
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_fill.rpt

# Count the router's remaining violations
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Detailed route violations after antenna round $round: $violations"

# Save, and check again in a new session
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
if {$violations > 0 && [info exists ::env(ROUTE_STRICT)] && $::env(ROUTE_STRICT)} {
  error "antenna_eco: $violations violations remain after detailed routing"
}
exit 3
