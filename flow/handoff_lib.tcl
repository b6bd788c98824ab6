# fec_decoder timing model at one corner

source flow/config.tcl
set corner $::env(HANDOFF_CORNER)
set part [expr {[info exists ::env(HANDOFF_PART)] ? $::env(HANDOFF_PART) : "write"}]
set view_dir $build_dir/views
set work_dir $view_dir/work
set model_sdc $work_dir/$design_name\_func_$corner.model.sdc
set drivers_sdc $work_dir/$design_name\_func.drivers.sdc
set written $work_dir/$design_name\_$corner.written.lib
set measured $work_dir/$design_name\_$corner.measured.txt

# Write the model and measure the block in OpenROAD
if {$part eq "write"} {
  set_thread_count $thread_count
  read_db $build_dir/final/$design_name.odb

  # Read this corner alone
  # With several corners loaded, the fast model takes the slow corner's clock-to-output.
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach sram [glob $build_dir/kit/*.lib] {
    read_liberty $sram
  }
  read_spef $build_dir/final/$corner.spef

  # Read the hand-off constraints with port slews in place of drivers
  read_sdc $model_sdc

  # Write the nominal model
  write_timing_model -library_name $design_name\_$corner -cell_name $design_name $written
  puts "Wrote $written"

  # Put the drivers and the output nets' parasitics back
  # Each arc is measured from the clock edge and the input delay through the driver
  # into the extracted port net, as the layout is timed. The pad step takes out the
  # same drivers' delay into the model's pins, which is how a timer reads the model.
  # The model writer leaves the output nets without their parasitics, so the SPEF is
  # read again.
  read_sdc $drivers_sdc
  read_spef $build_dir/final/$corner.spef
  sta::find_requireds

  # Measure every arc with the block's derates
  # write_timing_model ignores set_timing_derate, so its arcs carry neither the early and
  # late spread of the block's clock latency nor the derate of the data paths. An input's
  # setup or hold value is the worst over its endpoints of the data delay, less the
  # capture clock's latency, plus the register's own check. An output takes the latest
  # and the earliest arrival for its two clock-to-output arcs.
  puts "handoff lib: measuring [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs at $corner"
  set derated [dict create]
  foreach port [get_ports [all_inputs -no_clocks]] {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        set path_ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        foreach path_end $path_ends {
          set edge [$path_end target_clk_edge]
          if {$edge eq "NULL"} {
            continue
          }
          set path [$path_end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {1e9 * ($side eq "max" ? $data - $latency + $margin : $latency - $data + $margin)}]
          set clock_port [get_full_name [lindex [[$edge clock] sources] 0]]
          set timing_type ${check}_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
          set key [list $port_name $timing_type $clock_port $rf]
          if {![dict exists $derated $key] || $value > [dict get $derated $key]} {
            dict set derated $key $value
          }
        }
      }
    }
  }
  foreach port [get_ports [all_outputs]] {
    set port_name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp { [\^v](max|min) (\S+) ([\^v]) clk_src } [$path tag] -> tag_side clock_name clock_edge]} {
            error "handoff: unknown arrival at $port_name: [$path tag]"
          }
          set clock_port [get_full_name [lindex [[get_clocks $clock_name] sources] 0]]
          set timing_type [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}]
          set key [list $port_name $timing_type $clock_port $rf $side]
          set value [expr {[$path arrival] * 1e9}]
          if {![dict exists $derated $key] || [tcl::mathfunc::$side $value [dict get $derated $key]] == $value} {
            dict set derated $key $value
          }
        }
        $paths finish
      }
    }
  }

  # Find the rise and fall load of each input's net
  # The model writer gives an input the larger of the two, so a driver outside would be
  # timed slow on the other edge, which hides up to 2 ps of hold at ss.
  set kit_caps [dict create]
  set kit_pin ""
  set channel [open $lib_dir/sky130_fd_sc_hd__$corner.lib r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\("([^"]+)"\)} $line -> cell_name]} {
      set kit_pin ""
    } elseif {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> name]} {
      set kit_pin $name
    } elseif {$kit_pin ne "" && [regexp {^\s*(rise|fall)_capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> rf value]} {
      dict set kit_caps $cell_name/$kit_pin $rf $value
    }
  }
  close $channel
  set scene [sta::find_scene default]
  set input_caps [dict create]
  foreach port [get_ports [all_inputs]] {
    set port_name [get_full_name $port]
    set net [get_nets $port_name]
    set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
    dict set input_caps $port_name [list rise $wire fall $wire]
    foreach pin [get_pins -of_objects $net] {
      set lib_port [$pin liberty_port]
      set key [get_name [$lib_port cell]]/[get_name $lib_port]
      if {![dict exists $kit_caps $key rise] || ![dict exists $kit_caps $key fall]} {
        error "handoff: no rise and fall capacitance for $key on $port_name"
      }
      foreach rf {rise fall} {
        dict set input_caps $port_name $rf [expr {[dict get $input_caps $port_name $rf] + [dict get $kit_caps $key $rf]}]
      }
    }
  }

  # Save the measurement for the pad step
  set channel [open $measured w]
  puts $channel [list $derated $input_caps]
  close $channel
  puts "Wrote $measured"
  exit 0
}

# Read the measurement and the written model
set channel [open $measured r]
lassign [read $channel] derated input_caps
close $channel
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel

# Give each input its rise and fall load
set loaded_lines {}
set pin_name ""
set pin_caps [dict create]
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group_kind pin_name] && $group_kind eq "bus"} {
    set pin_name ""
  }
  lappend loaded_lines $line
  if {$pin_name ne "" && ![dict exists $pin_caps $pin_name] && [regexp {^(\s*)capacitance : (\S+);} $line -> indent value]} {
    dict set pin_caps $pin_name $value
    if {[dict exists $input_caps $pin_name]} {
      foreach rf {rise fall} {
        lappend loaded_lines [format {%s%s_capacitance : %.5f;} $indent $rf [dict get $input_caps $pin_name $rf]]
      }
    }
  }
}
foreach port_name [dict keys $input_caps] {
  if {![dict exists $pin_caps $port_name]} {
    error "handoff: the written model has no capacitance on $port_name"
  }
}
set loaded $work_dir/$design_name\_$corner.loaded.lib
set channel [open $loaded w]
puts -nonewline $channel [join $loaded_lines \n]
close $channel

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
set wrapper $work_dir/model_wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module $design_name\_wrapper ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_name block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Time the drivers into the model's pins
puts "handoff lib: timing the port drivers into the model's pins at $corner"
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $loaded
read_verilog $wrapper
link_design $design_name\_wrapper
set clock_ports [lsort -unique [lmap key [dict keys $derated] {lindex $key 2}]]
foreach clock_port $clock_ports {
  create_clock -name $clock_port -period 100 [get_ports $clock_port]
}
set_propagated_clock [all_clocks]
set_input_delay 0 -clock [lindex [all_clocks] 0] [all_inputs -no_clocks]
read_sdc $drivers_sdc
sta::find_requireds
set driven [dict create]
foreach port_name [dict keys $input_caps] {
  set vertex [lindex [[get_pins block/$port_name] vertices] 0]
  set is_clock [expr {$port_name in $clock_ports}]
  foreach rf {rise fall} {
    foreach side {max min} {
      set arrivals {}
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {clock prop} [$path tag]] == $is_clock} {
          lappend arrivals [expr {[$path arrival] * 1e9}]
        }
      }
      $paths finish
      if {[llength $arrivals] != 1} {
        error "handoff: [llength $arrivals] arrivals at block/$port_name"
      }
      dict set driven $port_name $rf $side [lindex $arrivals 0]
    }
  }
}

# Count each arc from the model's pins
dict for {key value} $derated {
  lassign $key pin_name timing_type clock_port rf side
  set clock_edge [expr {[string match *_falling $timing_type] || $timing_type eq "falling_edge" ? "fall" : "rise"}]
  switch -glob $timing_type {
    setup_* {
      set value [expr {$value - [dict get $driven $pin_name $rf max] + [dict get $driven $clock_port $clock_edge min]}]
    }
    hold_* {
      set value [expr {$value - [dict get $driven $clock_port $clock_edge max] + [dict get $driven $pin_name $rf min]}]
    }
    default {
      set value [expr {$value - [dict get $driven $clock_port $clock_edge $side]}]
    }
  }
  dict set derated $key $value
}

# Find each output's load, at which its tables are padded
set output_loads [dict create]
set channel [open $model_sdc r]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $line -> load port_name]} {
    dict set output_loads $port_name $load
  }
}
close $channel

# Look up a one-dimensional table as the timer does
proc table_value {indices values load} {
  set last [expr {[llength $indices] - 1}]
  set upper 1
  while {$upper < $last && [lindex $indices $upper] < $load} {
    incr upper
  }
  set lower [expr {$upper - 1}]
  set x0 [lindex $indices $lower]
  set x1 [lindex $indices $upper]
  set y0 [lindex $values $lower]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Shift every value of a table by one offset
proc shift_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    error "handoff: no values in: $line"
  }
  set shifted [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

# Pad each timing group of the written model to the derated values
# A constraint is padded by one offset for each data edge. An output gets two
# clock-to-output groups, the latest and the earliest, each padded at the output's
# own load, because a timer takes the larger for setup and the smaller for hold.
# OpenSTA merges two groups of one type between the same pins unless their sdf_cond
# differs, so each of the two carries its own.
proc pad_group {group pin_name} {
  global derated output_loads pin_caps offsets
  set text [join $group \n]
  if {![regexp {timing_type : (\w+)} $text -> timing_type]} {
    error "handoff: timing group of $pin_name without a type"
  }
  if {[string match *_clock_tree_path $timing_type]} {
    return $group
  }
  if {![regexp {related_pin : "([^"]+)"} $text -> clock_port]} {
    error "handoff: timing group of $pin_name without a related pin"
  }
  switch $timing_type {
    setup_rising - setup_falling - hold_rising - hold_falling {
      set padded {}
      foreach line $group {
        if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
          set edge $rf
        } elseif {[regexp {^(\s*)values\("([^",]+)"\)} $line -> indent value]} {
          set key [list $pin_name $timing_type $clock_port $edge]
          if {![dict exists $derated $key]} {
            error "handoff: no derated value for $key"
          }
          set offset [expr {[dict get $derated $key] - $value}]
          dict set offsets $key $offset
          dict unset derated $key
          lappend padded [format {%s/* written %.5f, offset %+.5f ns */} $indent $value $offset]
          set line [shift_values $line $offset]
        } elseif {[regexp {^\s*values\(} $line]} {
          error "handoff: constraint of $pin_name is not a scalar"
        }
        lappend padded $line
      }
      return $padded
    }
    rising_edge - falling_edge {
      if {![dict exists $output_loads $pin_name] || ![dict exists $pin_caps $pin_name]} {
        error "handoff: no load or capacitance on $pin_name"
      }
      set load [expr {[dict get $output_loads $pin_name] + [dict get $pin_caps $pin_name]}]
      set padded {}
      foreach side {max min} {
        set arrival [expr {$side eq "max" ? "latest" : "earliest"}]
        set table ""
        foreach line $group {
          if {[regexp {^(\s*)timing_type :} $line -> indent]} {
            lappend padded $line
            set line [format {%ssdf_cond : "%s";} $indent $arrival]
          } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
            set table $rf
          } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
          } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
            set indices [lmap number [split $numbers ,] {string trim $number}]
          } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\)} $line -> indent numbers]} {
            set values [lmap number [split $numbers ,] {string trim $number}]
            set key [list $pin_name $timing_type $clock_port $table $side]
            if {![dict exists $derated $key]} {
              error "handoff: no derated value for $key"
            }
            set offset [expr {[dict get $derated $key] - [table_value $indices $values $load]}]
            dict set offsets $key $offset
            lappend padded [format {%s/* %s arrival, offset %+.5f ns at %.5f pF */} $indent $arrival $offset $load]
            set line [shift_values $line $offset]
          }
          lappend padded $line
        }
      }
      foreach side {max min} {
        foreach rf {rise fall} {
          dict unset derated [list $pin_name $timing_type $clock_port $rf $side]
        }
      }
      return $padded
    }
    default {
      error "handoff: unknown timing type $timing_type at $pin_name"
    }
  }
}

# Rewrite the model one timing group at a time
set offsets [dict create]
set body {}
set pin_name ""
for {set index 0} {$index < [llength $loaded_lines]} {incr index} {
  set line [lindex $loaded_lines $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
  if {![regexp {^\s*timing\(\)\s*\{} $line]} {
    lappend body $line
    continue
  }
  set group [list $line]
  set depth 1
  while {$depth > 0} {
    incr index
    set line [lindex $loaded_lines $index]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  lappend body {*}[pad_group $group $pin_name]
}
if {[dict size $derated]} {
  error "handoff: the written model has no arc for [dict keys $derated]"
}

# Summarize the offsets of each port group
set summary {}
dict for {key offset} $offsets {
  lassign $key pin_name timing_type clock_port rf side
  regsub {\[\d+\]$} $pin_name {} port_group
  set column [expr {$side eq "" ? [lindex [split $timing_type _] 0] : $side}]
  set group_key [list $port_group $column]
  if {[dict exists $summary $group_key]} {
    lassign [dict get $summary $group_key] smallest largest
    dict set summary $group_key [list [expr {min($smallest, $offset)}] [expr {max($largest, $offset)}]]
  } else {
    dict set summary $group_key [list $offset $offset]
  }
}
set summary_lines {}
foreach group_key [lsort [dict keys $summary]] {
  lassign $group_key port_group column
  lassign [dict get $summary $group_key] smallest largest
  set arc [dict get {setup "setup" hold "hold" max "clock-to-output, latest" min "clock-to-output, earliest"} $column]
  set text [format "   %-16s %-26s %+.5f to %+.5f ns" $port_group $arc $smallest $largest]
  lappend summary_lines $text
  puts "handoff offsets: $corner [string trim $text]"
}

# Label the view as generated
set header "/* $design_name timing model at $corner, func mode, from the extracted layout\n"
append header "   Generated by 'make views' (flow/handoff_lib.tcl). Do not edit: rebuild and copy with 'make views-commit'.\n"
append header "   OpenROAD's model writer leaves out the block's 5% derates. Each arc here is the written value\n"
append header "   plus the constant offset stated beside it, which makes it equal to the derated layout timed\n"
append header "   with the port drivers and loads of the hand-off constraints. The offsets carry the early and\n"
append header "   late spread of the block's own clock latency and the derate of its data paths.\n"
append header "   Each output has a latest and an earliest clock-to-output arc, told apart by sdf_cond, and\n"
append header "   each input the rise and fall capacitance of its net. Offsets of each port group:\n"
append header "[join $summary_lines \n] */\n"
set view $view_dir/lib/$design_name\_$corner.lib
file mkdir $view_dir/lib
set channel [open $view w]
puts -nonewline $channel $header[join $body \n]
close $channel
puts "Wrote $view"
