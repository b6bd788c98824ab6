# fec_decoder placement

source flow/config.tcl
set out_dir $build_dir/place
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

read_db $build_dir/scan/$design_name.odb
source flow/views.tcl
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
puts $sdc_messages
set block [ord::get_db_block]

# Set wire parasitics from the kit's extraction rules
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_rc {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layer $signal_rc_layer
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Derate cells and nets, and the typical-only SRAM views further
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
foreach master $sram_masters {
  set_timing_derate -cell_delay -early [expr {1.0 - $sram_derate}] [get_lib_cells */$master]
  set_timing_derate -cell_delay -late [expr {1.0 + $sram_derate}] [get_lib_cells */$master]
}
set_dont_use $dont_use_cells

# Keep tie cells a site clear of their neighbours
# A conb_1 abutting some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Pad every cell by two sites on each side, in global and detailed placement
# The peeling engine's field arrays and their mux trees need more tracks than
# their cells' area leaves at the placement density, and the core has room.
set_placement_padding -global -left $cell_padding -right $cell_padding

# Hold the nets between synchronizer stages from repair
# A stage must feed only the next stage. The timing-driven placer can pull a first stage toward its
# source in the other domain and the second toward its loads, and its repair then buffers the wire
# between them, so these nets are never buffered and a first stage is moved beside its second below.
set block [ord::get_db_block]
set sync_pairs {}
foreach inst [$block getInsts] {
  set is_first 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      set is_first 1
    }
  }
  set q_pin [$inst findITerm Q]
  if {!$is_first || $q_pin eq "NULL" || [$q_pin getNet] eq "NULL"} {
    continue
  }
  set stage_net [$q_pin getNet]
  set loads {}
  foreach iterm [$stage_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    $stage_net setDoNotTouch 1
    lappend sync_pairs [list $inst [[lindex $loads 0] getInst]]
  }
}
puts "Synchronizer stage nets held: [llength $sync_pairs]"

# Place globally
# Routability-driven placement inflated the centre cells and packed the rest more densely, so the placer is timing-driven only and the router's reserves are set before global routing.
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# Move a first synchronizer stage placed more than 20 um from its second stage beside it
set sync_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set sync_moved 0
foreach pair $sync_pairs {
  lassign $pair first_stage second_stage
  lassign [$first_stage getLocation] first_x first_y
  lassign [$second_stage getLocation] second_x second_y
  if {abs($first_x - $second_x) + abs($first_y - $second_y) > $sync_reach} {
    $first_stage setLocation [expr {$second_x - [[$first_stage getMaster] getWidth]}] $second_y
    puts "Synchronizer stage [$first_stage getName] moved beside [$second_stage getName]"
    incr sync_moved
  }
}
puts "Synchronizer first stages moved: $sync_moved"

# Give every tied pin its own tie cell
# One conb_1 output tied many SRAM port-1 pins across a macro and broke the slew limit.
foreach tie_pin {sky130_fd_sc_hd__conb_1/HI sky130_fd_sc_hd__conb_1/LO} {
  repair_tie_fanout -separation 5 $tie_pin
}

# Stitch scan chains by placement
# The stitch connects each second stage's scan input to the net between the stages, which a held net
# refuses, so the nets are released while it runs.
foreach pair $sync_pairs {
  [[[lindex $pair 0] findITerm Q] getNet] setDoNotTouch 0
}
source flow/scan_stitch.tcl
foreach pair $sync_pairs {
  [[[lindex $pair 0] findITerm Q] getNet] setDoNotTouch 1
}

# Stop here for CI when PLACE_STOP is global
# The database then holds the taps, pins, grid, fixed macros and stitched chains, and the cells are not legalized yet.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  set global_dir $build_dir/place_global
  file mkdir $global_dir
  write_db $global_dir/$design_name.odb
  exit
}

# Repair slew, capacitance and fanout, then legalize
# The SDC holds scan_en and test_mode by case analysis, and the repairer skips constant nets, so both are released while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement $max_displacement

# Tie the supplies of the buffers that repair added
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# Report timing at the slow corner
estimate_parasitics -placement
tee -file $report_dir/area.rpt {report_design_area}
report_tns -max > $report_dir/tns.rpt
report_worst_slack -max > $report_dir/wns.rpt
set summary [open $report_dir/slack_by_clock.rpt w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary [format "%-10s no constrained path" $clock_name]
    continue
  }
  set path [lindex $paths 0]
  puts $summary [format "%-10s %8.3f ns  %s -> %s" $clock_name [expr {[$path slack] * 1e9}] \
    [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  report_checks -path_delay max -path_group $clock_name -group_path_count 5 -format end > $report_dir/setup_$clock_name.rpt
  report_checks -path_delay max -path_group $clock_name -fields {slew capacitance fanout} -digits 3 >> $report_dir/setup_$clock_name.rpt
}
close $summary
set summary [open $report_dir/slack_by_clock.rpt]
puts [read $summary]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
tee -quiet -variable setup_messages {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
set channel [open $report_dir/check_setup.rpt w]
puts $channel $setup_messages
close $channel

# Fail on constraints that match nothing, unconstrained endpoints and open supplies
set failures {}
if {[regexp {STA-\d+} $sdc_messages]} {
  lappend failures "the SDC names objects that do not exist"
}
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [string trim $setup_messages]"
}
foreach net_name [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net_name -error_file $report_dir/power_grid_$net_name.rpt} message]} {
    lappend failures "power grid $net_name: $message"
  }
}
foreach failure $failures {
  puts "Error: $failure"
}
if {[llength $failures] > 0} {
  write_db $out_dir/$design_name.failed.odb
  error "place: [llength $failures] checks failed"
}

# Release the synchronizer nets for the later stages
# The stages now sit side by side, and a held net would refuse a diode from the antenna repair.
foreach pair $sync_pairs {
  [[[lindex $pair 0] findITerm Q] getNet] setDoNotTouch 0
}

# Save
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
write_verilog $out_dir/$design_name.v

# Draw the placed layout
# The picture reads the kit's SRAM LEFs, because KLayout drops the run-time
# copies with their added antenna areas and draws no macro.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/layout_image.py $out_dir/$design_name.def $out_dir/$design_name.png \
  $tech_lef $cell_lef {*}$sram_lef 2>@1]

