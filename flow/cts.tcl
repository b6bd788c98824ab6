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

set block [ord::get_db_block]
set db [ord::get_db]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# Take the clock gates and SRAM clock pins off core_clk
# Left on, the tree builder gives the 71 gates a tree of their own and pads
# the flop tree to match it, which took core_clk to 6.7 ns of insertion and
# 3.2 ns of skew at ss. The gates and SRAMs are hung on the flop tree below,
# each at the level its own delay needs. Gates with fewer than nine flops
# drive them directly. A gate driving 32 spread flops gave them 1.5 ns of
# slew at ss.
set gate_tree_fanout 9
set core_net [$block findNet core_clk]
set gate_pins {}
set sram_pins {}
set gated_tree_nets {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[llength [$gated_net getITerms]] - 1 >= $gate_tree_fanout} {
      lappend gated_tree_nets [$gated_net getName]
    }
    lappend gate_pins $iterm
    $iterm disconnect
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "Took [llength $gate_pins] clock gates and [llength $sram_pins] SRAM clock pins off core_clk"

# Put a root buffer at the core_clk pin
# The pin's own driver took 0.57 ns over the 0.29 pF of wire to the first branch.
set pin_box [[$block findBTerm core_clk] getBBox]
set root [odb::dbInst_create $block $root_master clkbuf_core_root]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 12000}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clknet_core_root]
$root_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $core_net
[$root findITerm X] connect $root_net
global_connect

# Build the core_clk flop tree
# The root is held while the tree is built, else the builder moves it to the
# middle of the sinks and the pin's long wire comes back.
$root setPlacementStatus FIRM
clock_tree_synthesis \
  -clk_nets clknet_core_root \
  -buf_list $clock_buffers \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
$root setPlacementStatus PLACED

# Build the trees of large gated nets and of the other three clocks
# The builder keeps the wire unit that it chose for the first tree and then
# stops on its own characterization (CTS-0065), so the unit is cleared first.
# A net behind a gate gets a tree only when it is listed, so the gated nets
# of the other clocks are listed too. The net names carry escaped brackets,
# so the list is passed as plain words.
foreach other_clock {rx_clk host_clk ring_clk} {
  foreach iterm [[$block findNet $other_clock] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gated_tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
cts::reset_wire_segment_distance_unit
clock_tree_synthesis \
  -clk_nets [join [concat $gated_tree_nets rx_clk host_clk ring_clk] " "] \
  -buf_list $clock_buffers \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Estimate wires and update arrivals
# The path iterators below read arrivals without updating them, so a slack
# query forces the update.
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Time the trees with propagated clocks
set ::clock_tree_built 1
read_flow_sdc
update_arrivals

# Latest rising arrival of a clock at a pin at the slow corner
proc clock_arrival {iterm clock_name} {
  set vertex [lindex [[get_pins [$iterm getName /]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock] &&
        $corner eq $::corner_slow && $clock eq $clock_name} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc is_clock_buffer {inst} {
  string match sky130_fd_sc_hd__clk*buf* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Collect the clock pins below a net, through clock buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Mean arrival over a sample of pins
proc mean_arrival {pins clock_name} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set time [clock_arrival [lindex $pins $index] $clock_name]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Report the spread of arrivals over a set of pins
proc report_sink_spread {pins label} {
  set times {}
  foreach iterm $pins {
    set time [clock_arrival $iterm core_clk]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  set count [llength $times]
  puts [format "%s: %d pins, min %.3f p5 %.3f median %.3f p95 %.3f max %.3f ns" $label $count \
    [lindex $times 0] [lindex $times [expr {$count / 20}]] [lindex $times [expr {$count / 2}]] \
    [lindex $times [expr {$count * 19 / 20}]] [lindex $times end]]
}

# List the nets of the flop tree
set flop_tree_nets {}
set frontier [list $root_net]
while {[llength $frontier]} {
  set next_frontier {}
  foreach net $frontier {
    lappend flop_tree_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
        lappend next_frontier [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set frontier $next_frontier
}
set flop_sinks [tree_sinks $root_net]
puts "core_clk flop tree: [llength $flop_tree_nets] nets, [llength $flop_sinks] sinks"
report_sink_spread $flop_sinks "Flop sinks"

# Give each SRAM clock pin a buffer of its own
set sram_buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set index 0
set sram_inputs {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_${index}_core_clk"]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block "clknet_sram_${index}_core_clk"]
  $pin_net setSigType CLOCK
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  lappend sram_inputs [$buffer findITerm A]
  incr index
}
global_connect

# Hang every gate and SRAM buffer on the nearest leaf buffer's input net
# This first place only serves to measure each one's own delay to its sinks.
set leaf_feed {}
foreach net $flop_tree_nets {
  if {$net ne $root_net && [llength [tree_sinks $net]] == [llength [$net getITerms]] - 1} {
    lappend leaf_feed [[[net_driver $net] getInst] findITerm A]
  }
}
set hung_pins [concat $gate_pins $sram_inputs]
foreach iterm $hung_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach leaf_input $leaf_feed {
    lassign [[$leaf_input getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_input
      set best_distance $distance
    }
  }
  $iterm connect [$best getNet]
}
update_arrivals

# Split slow leaves
# Register clock pins must see at most 150 ps at typical, which is about
# 0.25 ns at ss once routed. Leaves that reach 0.15 ns at ss on the placement
# estimate (small gates driving spread registers, leaves of the gated trees)
# give their slow registers a clkbuf_8 for each group of up to eight within
# 50 um, placed at the group's centre. The split runs before the gates' own
# delays are measured, so that hanging allows for the added stage; split
# after hanging, the small gates' registers arrived 1.3 ns after the flop
# mean at ss on the routed run full-5.
set leaf_slew 0.15
set leaf_group_size 8
set leaf_group_span 50000
set split_index 0
proc split_slow_leaves {label} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 2} {incr round} {
    set slow_pins {}
    foreach inst [$block getInsts] {
      if {![regexp {__(sdf|df|dlxtn)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin_name {CLK GATE_N} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        if {$slew ne "" && $slew > $::leaf_slew} {
          dict lappend slow_pins [[$iterm getNet] getName] $iterm
        }
      }
    }
    if {[dict size $slow_pins] == 0} {
      break
    }
    set split_pins 0
    dict for {net_name iterms} $slow_pins {
      set groups {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [[[lindex $groups $index 0] getInst] getLocation] first_x first_y
          if {[llength [lindex $groups $index]] < $::leaf_group_size &&
              abs($first_x - $x) + abs($first_y - $y) < $::leaf_group_span} {
            lset groups $index [concat [lindex $groups $index] [list $iterm]]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list $iterm]
        }
      }
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $group]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
          -load_pins [lmap iterm $group {get_pins [$iterm getName /]}] \
          -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
          -buffer_name clkbuf_split_${::split_index} -net_name clknet_split_${::split_index}
        incr ::split_index
        incr split_pins $count
      }
    }
    puts "Split $label, round $round: $split_pins register clock pins over $::leaf_slew ns on [dict size $slow_pins] nets"
    update_arrivals
  }
}

split_slow_leaves "at the nearest leaf"

# Measure the flop mean and each hung pin's own delay to its sinks
proc hung_sinks {iterm} {
  set output [expr {[is_clock_buffer [$iterm getInst]] ? "X" : "GCLK"}]
  tree_sinks [[[$iterm getInst] findITerm $output] getNet]
}
proc measure_hung {hung_pins flop_sinks label} {
  set target [mean_arrival $flop_sinks core_clk]
  set channel [open $::report_dir/hung_branches.rpt a]
  puts $channel "$label: flop mean [format %.3f $target] ns"
  set own_delay {}
  set worst 0
  foreach iterm $hung_pins {
    set arrival [clock_arrival $iterm core_clk]
    set sink_mean [mean_arrival [hung_sinks $iterm] core_clk]
    if {$arrival eq "" || $sink_mean eq ""} {
      error "cts: no core_clk arrival at [$iterm getName /] or its sinks"
    }
    dict set own_delay $iterm [expr {$sink_mean - $arrival}]
    puts $channel [format "  %-60s %4d sinks  pin %.3f  sinks %.3f  off %+.3f" [$iterm getName /] \
      [llength [hung_sinks $iterm]] $arrival $sink_mean [expr {$sink_mean - $target}]]
    set worst [expr {max($worst, abs($sink_mean - $target))}]
  }
  close $channel
  puts [format "%s: flop mean %.3f ns, worst hung branch %.3f ns off" $label $target $worst]
  return [list $target $own_delay]
}
file delete -force $report_dir/hung_branches.rpt
lassign [measure_hung $hung_pins $flop_sinks "Nearest leaf"] target own_delay

# Feed the slowest gates and the far SRAMs from buffers beside the core_clk pin
# A gate whose own tree takes more than 0.9 ns needs its clock earlier than
# any flop tree net near it offers, and an SRAM more than 400 um from any
# flop is reached late through the tree (0.9 ns after the flop mean when
# tapped from the nearest net). Up to four of them within 400 um share one
# clkbuf_16, and pads below make up the rest. The feed buffers hang on a
# clkbuf_16 of their own at the pin, since on the pin's net they slowed the
# whole flop tree by 0.4 ns.
set feed_delay 0.9
set far_sram 400000
set feed_candidates {}
foreach iterm $gate_pins {
  if {[dict get $own_delay $iterm] >= $feed_delay} {
    lappend feed_candidates $iterm
  }
}
foreach iterm $sram_inputs {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach sink $flop_sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $far_sram} {
    lappend feed_candidates $iterm
  }
}
set feed_groups {}
foreach iterm $feed_candidates {
  lassign [[$iterm getInst] getLocation] x y
  set placed 0
  for {set index 0} {$index < [llength $feed_groups]} {incr index} {
    set group [lindex $feed_groups $index]
    lassign [[[lindex $group 0] getInst] getLocation] first_x first_y
    if {[llength $group] < 4 && abs($first_x - $x) + abs($first_y - $y) < 400000} {
      lset feed_groups $index [concat $group [list $iterm]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend feed_groups [list $iterm]
  }
}
lassign [$root getLocation] root_x root_y
set feed_root [odb::dbInst_create $block $root_master clkbuf_feed_root_core_clk]
$feed_root setLocation $root_x [expr {$root_y + 6000}]
$feed_root setPlacementStatus PLACED
set feed_root_net [odb::dbNet_create $block clknet_feed_root_core_clk]
$feed_root_net setSigType CLOCK
[$feed_root findITerm A] connect $core_net
[$feed_root findITerm X] connect $feed_root_net
set feed_pins {}
set index 0
foreach group $feed_groups {
  set feed [odb::dbInst_create $block $root_master "clkbuf_feed_${index}_core_clk"]
  $feed setLocation [expr {$root_x + (($index % 2) ? 1 : -1) * (12000 + 6000 * ($index / 2))}] $root_y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "clknet_feed_${index}_core_clk"]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $feed_root_net
  [$feed findITerm X] connect $feed_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $feed_net
    lappend feed_pins $iterm
  }
  incr index
}
global_connect
puts "Fed [llength $feed_pins] gates and SRAMs from $index buffers at the pin"

# Move each other hung pin to the flop tree net whose arrival suits it
# The pins are first taken off the nets they were measured on. The pin needs the flop mean less its own delay. A net within 250 um is
# chosen, a little early rather than late, since a pad can add delay but
# nothing takes it away. Each net takes two hung pins at most. The SRAM
# buffers may reach 400 um, since only late leaf nets run along the macros.
# A pin more than 100 um from its net is tapped through a buffer beside the
# net, so that the long stub does not slow the flops on that net. A pin with
# no net in reach, such as the SRAMs at the far end of the west column, is
# tapped from the nearest net. Hung directly, such stubs gave the net's other
# loads 1.0 ns of slew at ss.
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set net_arrival {}
foreach net $flop_tree_nets {
  dict set net_arrival $net [clock_arrival [net_driver $net] core_clk]
}
set max_stub 250.0
set max_sram_stub 400.0
set tap_distance 100.0
set tap_delay 0.2
set stub_weight 4000.0
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set long_tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set added_loads {}
set tap_index 0
foreach iterm $hung_pins {
  if {[lsearch -exact $feed_pins $iterm] < 0} {
    $iterm disconnect
  }
}
foreach iterm $hung_pins {
  if {[lsearch -exact $feed_pins $iterm] >= 0} {
    continue
  }
  set required [expr {$target - [dict get $own_delay $iterm]}]
  set stub_limit [expr {[lsearch -exact $sram_inputs $iterm] >= 0 ? $max_sram_stub : $max_stub}]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach net $flop_tree_nets {
    lassign [nearest_pin $net $x $y] near_pin distance
    if {$distance > $stub_limit || ([dict exists $added_loads $net] && [dict get $added_loads $net] >= 2)} {
      continue
    }
    set arrival [dict get $net_arrival $net]
    if {$distance > $tap_distance} {
      set arrival [expr {$arrival + $tap_delay}]
    }
    set error [expr {$arrival - $required}]
    set cost [expr {($error > 0 ? 2.0 * $error : -$error) + $distance / $stub_weight}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_pin $near_pin
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    foreach net $flop_tree_nets {
      lassign [nearest_pin $net $x $y] near_pin distance
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_pin $near_pin
        set best_distance $distance
      }
    }
  }
  dict incr added_loads $best
  if {$best_distance <= $tap_distance} {
    $iterm connect $best
    continue
  }
  set tap [odb::dbInst_create $block [expr {$best_distance > 300.0 ? $long_tap_master : $tap_master}] \
    "clkbuf_tap_${tap_index}_core_clk"]
  lassign [[$best_pin getInst] getLocation] tap_x tap_y
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "clknet_tap_${tap_index}_core_clk"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $best
  [$tap findITerm X] connect $tap_net
  $iterm connect $tap_net
  incr tap_index
}
global_connect
puts "Tapped $tap_index hung pins through a buffer beside their net"
update_arrivals
lassign [measure_hung $hung_pins $flop_sinks "Matched level"] target own_delay

# Pad early branches with a buffer ahead of the gate or SRAM buffer
set pad_threshold 0.12
set pad_index 0
for {set round 0} {$round < 6} {incr round} {
  set padded $pad_index
  foreach iterm $hung_pins {
    set early [expr {$target - [mean_arrival [hung_sinks $iterm] core_clk]}]
    if {$early < $pad_threshold} {
      continue
    }
    if {$early > 0.6} {
      set cell sky130_fd_sc_hd__clkdlybuf4s25_1
    } elseif {$early > 0.3} {
      set cell sky130_fd_sc_hd__clkbuf_2
    } else {
      set cell sky130_fd_sc_hd__clkbuf_1
    }
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$iterm getName /]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbuf_pad_${pad_index}_core_clk -net_name clknet_pad_${pad_index}_core_clk
    incr pad_index
  }
  if {$pad_index == $padded} {
    break
  }
  update_arrivals
  lassign [measure_hung $hung_pins $flop_sinks "Padded, round $round"] target own_delay
}
puts "Padded $pad_index early branches"

# Pad early flop leaves
# Hung loads slow some leaves of the flop tree, so the untouched leaves run
# early against the new mean. Each leaf net without a hung pin whose flops
# are early gets a buffer ahead of its driver.
set hung_nets {}
foreach iterm $hung_pins {
  dict set hung_nets [[$iterm getNet] getName] 1
}
set leaf_pads 0
foreach net $flop_tree_nets {
  if {$net eq $root_net || [dict exists $hung_nets [$net getName]]} {
    continue
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set early [expr {$target - [mean_arrival $flops core_clk]}]
  if {$early < $pad_threshold} {
    continue
  }
  if {$early > 0.6} {
    set cell sky130_fd_sc_hd__clkdlybuf4s25_1
  } elseif {$early > 0.3} {
    set cell sky130_fd_sc_hd__clkbuf_2
  } else {
    set cell sky130_fd_sc_hd__clkbuf_1
  }
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins [[$driver findITerm A] getName /]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clkbuf_leafpad_${leaf_pads}_core_clk -net_name clknet_leafpad_${leaf_pads}_core_clk
  incr leaf_pads
}
puts "Padded $leaf_pads early flop leaves"

# Buffer long clock wires left by hanging
# The default length left the feed nets to the far SRAMs with 0.86 ns of slew.
repair_clock_nets -max_wire_length 800
update_arrivals

# Upsize clock buffers whose output slew is over 0.5 ns
# Hung loads and taps add to nets that the builder sized without them, and
# the resizer leaves clock nets alone.
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach inst [$block getInsts] {
    set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    if {[get_property [get_pins [[$inst findITerm X] getName /]] slew_max] > 0.5} {
      $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
      incr upsized
    }
  }
  puts "Upsized $upsized clock buffers"
  if {$upsized == 0} {
    break
  }
  update_arrivals
}
lassign [measure_hung $hung_pins $flop_sinks "Clock nets repaired"] target own_delay
report_sink_spread $flop_sinks "Flop sinks"

# Delay the other three trees to core_clk's mean arrival
# In shift the tester drives all four clock pins together, and every scan
# flop is a port register of scan_en, so all trees must arrive within the
# port skew limit of one mean. Delay cells go between each pin and its root,
# just inside the core. The first cell inserted is a clkbuf_8 that drives the
# root, since a delay cell there gave the root 1.1 ns of slew at ss.
# The other domains' port budgets count from their own mean arrival, so the
# added insertion costs them nothing in func.
set balance_step 0.25
set core [$block getCoreArea]
foreach other_clock {rx_clk host_clk ring_clk} {
  set port_net [$block findNet $other_clock]
  set sinks [tree_sinks $port_net]
  set bterm_box [[$block findBTerm $other_clock] getBBox]
  set pin_x [expr {min(max(([$bterm_box xMin] + [$bterm_box xMax]) / 2, [$core xMin] + 15000), [$core xMax] - 15000) / 1000.0}]
  set pin_y [expr {min(max(([$bterm_box yMin] + [$bterm_box yMax]) / 2, [$core yMin] + 15000), [$core yMax] - 15000) / 1000.0}]
  for {set index 0} {$index < 16} {incr index} {
    set arrival [mean_arrival $sinks $other_clock]
    set gap [expr {$target - $arrival}]
    if {$gap < $balance_step} {
      break
    }
    if {$index == 0} {
      set cell sky130_fd_sc_hd__clkbuf_8
    } elseif {$gap > 0.8} {
      set cell sky130_fd_sc_hd__clkdlybuf4s50_2
    } else {
      set cell sky130_fd_sc_hd__clkbuf_4
    }
    insert_buffer -buffer_cell $cell -net $other_clock -location [list $pin_x $pin_y] \
      -buffer_name clkbuf_delay_${index}_$other_clock -net_name clknet_delay_${index}_$other_clock
    update_arrivals
    set sinks [tree_sinks $port_net]
  }
  puts [format "%s: mean arrival %.3f ns after %d delay cells, core_clk %.3f ns" $other_clock \
    [mean_arrival $sinks $other_clock] $index $target]
}

# Split leaves that slowed down after hanging and padding
split_slow_leaves "after padding"

# Put the core_clk trunks on double width and spacing
# The root, the first two levels of the flop tree and the feed nets run up
# to 2 mm, so their resistance and coupling are halved. Lower levels keep the
# default rule, since double spacing on every tree net slowed global routing
# sixfold.
create_ndr -name clock_trunk -width {met3:0.6 met4:0.6} -spacing {met3:0.6 met4:0.6}
set trunk_nets [list $core_net $root_net]
set frontier [list $root_net]
for {set level 0} {$level < 2} {incr level} {
  set next_frontier {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
        lappend next_frontier [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  lappend trunk_nets {*}$next_frontier
  set frontier $next_frontier
}
foreach net [$block getNets] {
  if {[string match clknet_feed_* [$net getName]]} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Put [llength $trunk_nets] core_clk trunk nets on double width and spacing"

# Legalize the tree buffers
detailed_placement -max_displacement $max_displacement

# Read the SDC again with the tree built
# Port budgets count from the mean clock arrival, so they move with the tree.
read_flow_sdc
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt cts
report_clock_skew -setup > $report_dir/clock_skew.rpt
report_clock_latency > $report_dir/clock_latency.rpt

# Repair slew and capacitance on signal nets
with_scan_free {repair_design -slew_margin 10 -cap_margin 10}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt design

# Repair setup and then hold at both corners
# Setup at global route read 0.6 ns below the placement estimate on this
# tree, and sign-off lay in between on run frozen-3, so setup is repaired
# with 0.4 ns of margin. The estimate at placement runs ahead of the
# extracted hold slack, so hold is repaired with a margin of 0.1 ns over the
# SDC's 50 ps uncertainty.
set hold_margin 0.1
set setup_margin 0.4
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
with_scan_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt}
tee -file $report_dir/area.rpt {report_design_area}

# Save
write_db $out_dir/tree.odb
