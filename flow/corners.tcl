# Slow and fast corners for the back-end stages

set corner_slow ss_100C_1v60
set corner_fast ff_n40C_1v95
set kit_dir $build_dir/kit
file mkdir $kit_dir

# Copy each SRAM Liberty without its 0.04 ns pin slew limit
# No driver meets that limit at the slow corner and the repairers stop on it; the SDC bounds the slew instead.
set run_time_sram_lib {}
foreach lib $sram_lib {
  set copy $kit_dir/[file tail $lib]
  set source_channel [open $lib r]
  set copy_channel [open $copy w]
  while {[gets $source_channel line] >= 0} {
    if {![regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      puts $copy_channel $line
    }
  }
  close $source_channel
  close $copy_channel
  lappend run_time_sram_lib $copy
}

# Read the cells at both corners and the typical SRAM view into each
define_corners $corner_slow $corner_fast
read_liberty -corner $corner_slow $lib_slow
read_liberty -corner $corner_fast $lib_fast
foreach lib $run_time_sram_lib {
  read_liberty -corner $corner_slow $lib
  read_liberty -corner $corner_fast $lib
}

# Set wire parasitics from the kit's extraction rules
proc set_flow_parasitics {} {
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $::via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layer $::signal_rc_layer
  set_wire_rc -clock -layer $::clock_rc_layer
}

# Run a script with scan_en and test_mode free of case analysis
# The func SDC holds both at 0, and the timer then computes no slew on the
# scan enable's nets, so the repairers and the flow's electrical reports
# skipped its whole buffer tree after placement. Sign-off's electrical check
# sees those nets: on run final-1 it found 86 pins over the slew limit on the
# scan enable's branch into the register ring, where the flow's repair on
# the routed wires had found two.
proc with_scan_free {script} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set code [catch {uplevel 1 $script} result options]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return -options $options $result
}

# Read the SDC and fail on any name that matches nothing
proc read_flow_sdc {} {
  tee -quiet -variable messages [list read_sdc $::sdc_file]
  puts $messages
  if {[regexp {STA-\d+} $messages]} {
    error "the SDC names objects that do not exist"
  }
}

# Report the worst setup and hold slack and the total negative slack of each corner
proc report_corner_slack {file_name label} {
  set channel [open $file_name a]
  foreach corner [list $::corner_slow $::corner_fast] {
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
      set line [format "%-10s %-14s %-5s WNS %8.3f ns  TNS %10.3f ns" $label $corner $check \
        [expr {$worst * 1e9}] [expr {$total * 1e9}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
