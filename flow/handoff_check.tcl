# fec_decoder hand-off view check at one corner

source flow/config.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view_dir $build_dir/views
set work_dir $view_dir/work
set sdc_view [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$view_dir/sdc/$design_name\_$mode.sdc"}]
set failures 0
puts "handoff check: $mode mode at $corner, $sdc_view"

# Report a failed item and count it
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Check the timing model against the layout's port paths
if {[info exists ::env(HANDOFF_PART)] && $::env(HANDOFF_PART) eq "model"} {
  set model $view_dir/lib/$design_name\_$corner.lib
  puts "handoff check: model $model"

  # Wrap the block as one cell of its model
  set declarations {}
  set connections {}
  set channel [open $view_dir/netlist/$design_name.v r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range port]} {
      lappend declarations "  $direction $range $port;"
      lappend connections ".$port\($port\)"
    } elseif {[llength $declarations] && ![regexp {^\s*(wire|$)} $line]} {
      break
    }
  }
  close $channel
  set wrapper $work_dir/wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module $design_name\_wrapper ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design_name block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  # Read the model with the kit's cells for the port drivers
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  sta::redirect_string_begin
  set status [catch {
    read_liberty $model
    read_verilog $wrapper
    link_design $design_name\_wrapper
    read_sdc $work_dir/boundary_$corner.sdc
  } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} {
    fail "model session stopped: $result"
  }
  if {[regexp -line {^.*(Warning|Error|STA-\d+).*$} $messages line]} {
    fail "model session: $line"
  }

  # Time the model's own arcs as written
  # The boundary keeps the block's derates for the port drivers, and the model
  # already carries the block's own derates in its arcs.
  set model_cell [get_lib_cells $design_name\_$corner/$design_name]
  foreach type {cell_delay cell_check} {
    set_timing_derate -$type -early 1.0 $model_cell
    set_timing_derate -$type -late 1.0 $model_cell
  }

  # Compare each port's worst slack with the layout's
  # The chip is closed on the models, so a model slack above the layout's by more
  # than 0.5 ps fails, which is what the rounding of the Liberty values and of the
  # recorded slacks allows. A model slack below the layout's by more than 0.5 ps
  # fails too, since the models are meant to be exact and it marks a wrong arc.
  set optimism_limit 0.0005
  set pessimism_limit 0.0005
  set channel [open $work_dir/port_slack_$corner.txt r]
  set compared 0
  set most_optimistic 0.0
  set most_pessimistic 0.0
  while {[gets $channel line] >= 0} {
    lassign $line port_name side layout_slack
    set port [get_ports $port_name]
    set direction [expr {[lsearch [all_inputs] $port] >= 0 ? "-from" : "-to"}]
    set slacks {}
    foreach path_end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
      lappend slacks [get_property $path_end slack]
    }
    if {![llength $slacks]} {
      fail "model: no $side path at $port_name"
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    set difference [expr {$slack - $layout_slack}]
    puts [format "handoff check: %-18s %s model %10.5f layout %10.5f difference %8.5f" $port_name $side $slack $layout_slack $difference]
    if {$difference > $optimism_limit} {
      fail [format "model slack at %s %s is %.5f ns above the layout's" $port_name $side $difference]
    } elseif {-$difference > $pessimism_limit} {
      fail [format "model slack at %s %s is %.5f ns below the layout's" $port_name $side [expr {-$difference}]]
    }
    set most_optimistic [expr {max($most_optimistic, $difference)}]
    set most_pessimistic [expr {max($most_pessimistic, -$difference)}]
    incr compared
  }
  close $channel
  puts [format "handoff check: %d port checks compared, model above layout by at most %.5f ns, below by at most %.5f ns" \
    $compared $most_optimistic $most_pessimistic]
  if {!$compared} {
    fail "model: no port paths compared"
  }
  if {$failures} {
    puts "handoff check: $failures failures"
    exit 1
  }
  puts "handoff check: pass"
  exit 0
}

# Split an SDC file into whole commands, joining continued lines
proc sdc_commands {file_name} {
  set channel [open $file_name r]
  set commands {}
  set command ""
  while {[gets $channel line] >= 0} {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    lappend commands "$command$line"
    set command ""
  }
  close $channel
  return $commands
}

# Check that the file holds only plain SDC commands and object queries
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_load set_driving_cell
  set_input_transition set_case_analysis set_disable_timing set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list current_design}
set commands [sdc_commands $sdc_view]
foreach command $commands {
  set name [lindex [split [string trim $command]] 0]
  if {$name ni $sdc_commands} {
    fail "not a plain SDC command: [string range $command 0 120]"
  }
  if {[string first "\$" $command] >= 0} {
    fail "variable in: [string range $command 0 120]"
  }
  regsub -all {\{[^{}]*\}} $command {} unbraced
  foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $unbraced] {
    if {$query ni $sdc_queries} {
      fail "not an object query: \[$query in [string range $command 0 120]"
    }
  }
  if {[regexp {constraints/|signoff/|/opt/|\.tcl|\.sdc} $command]} {
    fail "names another file: [string range $command 0 120]"
  }
}
puts "handoff check: [llength $commands] commands read as plain SDC"

# Read the netlist, the kit's own views and this corner's parasitics
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram $sram_lib {
  read_liberty $sram
}
read_verilog $view_dir/netlist/$design_name.v
link_design $design_name
read_spef $view_dir/spef/$corner.spef

# Read the constraints alone and fail on any message
sta::redirect_string_begin
set status [catch {read_sdc $sdc_view} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "read_sdc stopped: $result"
}
if {[regexp -line {^.*(Warning|Error|STA-\d+).*$} $messages line]} {
  fail "read_sdc: $line"
}

# Compare the worst slack with the flow's own reading of the constraints
set flow_slack {}
set channel [open $work_dir/slack_$mode.txt r]
while {[gets $channel line] >= 0} {
  lassign $line flow_corner side value
  if {$flow_corner eq $corner} {
    dict set flow_slack $side $value
  }
}
close $channel
foreach side {max min} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  if {![dict exists $flow_slack $side]} {
    fail "no flow slack recorded for $corner $side"
    continue
  }
  set difference [expr {abs($slack - [dict get $flow_slack $side])}]
  puts [format "handoff check: %s %s worst slack %.4f ns, flow %.4f ns" $corner $side $slack [dict get $flow_slack $side]]
  if {$difference > 0.005} {
    fail [format "%s %s slack differs from the flow's by %.4f ns" $corner $side $difference]
  }
}

# Record port paths for the timing model check
# The model session has no clock tree, so each budget that counts from a register's
# clock pin is moved by that pin's arrival at this corner. The timer takes the late
# arrival for every -max delay and the early one for every -min delay, inputs and
# outputs alike, so the boundary does the same.
if {$mode eq "func" && !$failures} {
  set excepted {}
  foreach command $commands {
    if {[regexp {^(set_max_delay|set_false_path|set_case_analysis) } $command]} {
      lappend excepted {*}[regexp -all -inline {get_ports \{([^\}]+)\}} $command]
    }
  }
  set boundary [open $work_dir/boundary_$corner.sdc w]
  foreach command $commands {
    regsub -all {\{[^{}]*\}} $command {} unbraced
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $command -> name value options reference ports]} {
      set sides [expr {[regexp -- {-max} $options] ? "max" : [regexp -- {-min} $options] ? "min" : "max min"}]
      regsub -- {-(max|min) } $options {} options
      foreach side $sides {
        set vertex [lindex [[get_pins $reference] vertices] 0]
        set arrivals {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {clock prop} [$path tag]]} {
            lappend arrivals [expr {[$path arrival] * 1e9}]
          }
        }
        $paths finish
        if {![llength $arrivals]} {
          fail "no clock arrival at $reference"
          continue
        }
        set arrival [tcl::mathfunc::$side {*}$arrivals]
        set shifted [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        puts $boundary [format "%s %.5f %s -%s %s" $name $shifted $options $side $ports]
      }
    } elseif {![regexp {get_pins|get_cells|get_nets|get_lib_cells|^current_design} $unbraced]} {
      puts $boundary $command
    }
  }
  close $boundary
  set channel [open $work_dir/port_slack_$corner.txt w]
  foreach port [get_ports [concat [all_inputs -no_clocks] [all_outputs]]] {
    set port_name [get_full_name $port]
    if {$port_name in $excepted} {
      continue
    }
    set direction [expr {[lsearch [all_inputs] $port] >= 0 ? "-from" : "-to"}]
    foreach side {max min} {
      set slacks {}
      foreach path_end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
        lappend slacks [get_property $path_end slack]
      }
      if {[llength $slacks]} {
        puts $channel [format "%s %s %.5f" $port_name $side [tcl::mathfunc::min {*}$slacks]]
      }
    }
  }
  close $channel
  puts "handoff check: wrote $work_dir/boundary_$corner.sdc and port_slack_$corner.txt"
}

if {$failures} {
  puts "handoff check: $failures failures"
  exit 1
}
puts "handoff check: pass"
