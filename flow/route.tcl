# fec_decoder routing

source flow/config.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
file mkdir $report_dir
file delete -force $report_dir/slack.rpt
set_thread_count $thread_count

read_db $build_dir/cts/$design_name.odb
source flow/corners.tcl
set_flow_parasitics
set ::clock_tree_built 1
read_flow_sdc
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Derate routing resources by layer
# met1 carries the cells' pins between the rails and keeps the largest
# reserve. Reserves of 0.60, 0.45, 0.20, 0.15 and 0.10 gave 11,736 overflows
# around the peeling engine's fields, against 73 with the ones below.
set layer_adjustment {met1 0.30 met2 0.20 met3 0.10 met4 0.05 met5 0.05}
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENT)]} {
  set layer_adjustment $::env(ROUTE_LAYER_ADJUSTMENT)
}
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally
# Congestion is allowed here so that the report is written; any overflow then
# stops the stage below, before detailed routing. Fifty congestion passes took
# ten minutes and left more overflow (2113) than ten passes did (1645).
set congestion_iterations 10
proc run_global_route {log_name} {
  tee -file $::report_dir/$log_name.log \
    [list global_route -congestion_iterations $::congestion_iterations -allow_congestion -verbose \
      -congestion_report_file $::report_dir/congestion.rpt]
}
proc route_overflow {log_name} {
  set channel [open $::report_dir/$log_name.log]
  set text [read $channel]
  close $channel
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "no overflow total in $log_name.log"
  }
  return $overflow
}
run_global_route global_route
set overflow [route_overflow global_route]
puts "Global route overflow: $overflow"

# Report timing and electrical limits on the global routes
estimate_parasitics -global_routing
report_corner_slack $report_dir/slack.rpt global_route
with_scan_free {report_check_types -scenes $corner_slow -max_slew -max_capacitance -violators > $report_dir/electrical_global_route.rpt}

# Buffer and legalize on the global routes
# Unchanged cells are locked around legalization, so that only new and
# resized cells move and the incremental route takes only their nets again.
proc buffer_on_global_routes {label} {
  set block [ord::get_db_block]
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  with_scan_free {repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin}
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::route_hold_margin
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Added [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells on the global routes ($label)"

  tee -file $::report_dir/global_route_$label.log \
    [list global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $::report_dir/congestion_$label.rpt]
  estimate_parasitics -global_routing
  report_corner_slack $::report_dir/slack.rpt $label
  with_scan_free {report_check_types -scenes $::corner_slow -max_slew -max_capacitance -violators > $::report_dir/electrical_$label.rpt}
  return [route_overflow global_route_$label]
}

# Buffer long nets
# The repair after extraction only resizes drivers, which left 94 pins over
# the 0.75 ns slew limit at ss and an SRAM output over its 27.6 fF on run
# full-4. The margins leave room for the detours of detailed routing.
set slew_margin 20
set cap_margin 20
set route_hold_margin 0.05
set overflow [expr {max($overflow, [buffer_on_global_routes buffered])}]

# Repair what the routes broke, then route the changed nets again
# Setup on the parking change's netlist read -0.96 ns here against +0.19 ns
# after the tree, on the lowest-source pick of the intake, and the repair took
# it to -0.01 ns with 71 upsized cells and no overflow. On run frozen-2, with
# 73 overflows, the same repair stopped the incremental route on congestion
# (GRT-0232), so the repair's route is checked for overflow like the others.
# ROUTE_REPAIR=0 leaves it out. Repaired to -0.009 ns with no margin, setup
# read -0.333 ns on the extracted routes of run final-1, so the repair keeps
# 0.3 ns of margin for detailed routing.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set route_repair [expr {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)}]
if {$route_repair && ($worst_setup < 0 || $worst_hold < 0)} {
  global_route -start_incremental
  if {$worst_setup < 0} {
    repair_timing -setup -setup_margin 0.3
  }
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement -max_displacement $max_displacement
  tee -file $report_dir/global_route_repaired.log \
    [list global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $report_dir/congestion_repaired.rpt]
  set overflow [expr {max($overflow, [route_overflow global_route_repaired])}]
  estimate_parasitics -global_routing
  report_corner_slack $report_dir/slack.rpt repaired
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_global_route.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report_dir/setup_global_route.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/hold_global_route.rpt

# Save the global routes
write_guides $report_dir/$design_name.guide
write_db $out_dir/$design_name.global.odb

# Stop before detailed routing on overflow
# A trial run can name a limit in ROUTE_OVERFLOW_LIMIT to let detailed routing try a local hot spot.
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
if {$overflow > $overflow_limit} {
  error "route: global routing left $overflow overflow"
}

# Repair antennas on the global routes
# Jumpers go in first, so that long nets climb to a higher layer rather than
# carry diodes, whose load broke the slew limit at ss. Trial route-gr1 needed
# 5,007 diodes with diodes first, and 2,335 after 1,707 jumpers. Detailed
# routing does not keep every jump (75 of 983 nets on run frozen-3), and the
# antenna rounds after it give those nets diodes.
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -jumper_only -iterations 1 -ratio_margin 30
repair_antennas $diode_cell -diode_only -iterations 3 -ratio_margin 30
repair_antennas $diode_cell -iterations 2 -ratio_margin 30
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_antenna.rpt

# Route in detail on met1 to met5, the layers set for global routing above
# The pass count is capped so that a run that does not converge still ends with a database to judge.
set drc_report $report_dir/drc.rpt
set route_passes 16
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_passes

# Save the routed database before fill
write_db $out_dir/$design_name.routed.odb

# Fill the empty sites
# Only fill cells go in after routing; decap cells would bring shapes that the
# routes were not spaced from.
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
puts "Detailed route violations: $violations"

# Save
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
# Leave the judgement of remaining violations to sign-off, unless a strict run asks to stop
if {$violations > 0} {
  puts "Warning: $violations violations remain after detailed routing"
  if {[info exists ::env(ROUTE_STRICT)] && $::env(ROUTE_STRICT)} {
    error "route: $violations violations remain after detailed routing"
  }
}
