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

# Build every clock's tree
# The tree builder's buffer trees, with the clock gates hung on the flop tree,
# took core_clk to 4.88 ns of insertion and 1.82 ns of skew at ss on run
# final-5, its gated registers up to 1.3 ns after the free ones.
# flow/clock_tree.tcl describes the trees that replace them.
source flow/clock_tree.tcl
set ct_level_nets {}
set ct_trunk_nets {}
set ct_leaves {}
set ct_sram_leaves {}
set ct_depth {}
foreach clock {core_clk rx_clk host_clk ring_clk} {
  ct_build $clock
}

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

# Collect the register and SRAM clock pins below a net, through the tree's cells
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clk* $master] && [$iterm getMTerm] ne "NULL" &&
        [[$iterm getMTerm] getName] eq "A"} {
      set output [expr {[string match *clkinv* $master] ? "Y" : "X"}]
      lappend sinks {*}[tree_sinks [[$inst findITerm $output] getNet]]
    } elseif {[string match *dlclkp* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
      }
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

# Report the spread of arrivals over a set of pins at ss
proc report_sink_spread {pins clock_name label} {
  set times {}
  foreach iterm $pins {
    set time [clock_arrival $iterm $clock_name]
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

foreach clock {core_clk rx_clk host_clk ring_clk} {
  report_sink_spread [tree_sinks [$block findNet $clock]] $clock "$clock sinks as built"
}

# Split slow leaves
# Register clock pins must see at most 150 ps at typical, which is about
# 0.25 ns at ss once routed. A leaf whose registers reach 0.15 ns at ss on
# the placement estimate gives its slow registers a clkbuf_8 for each group
# of up to eight within 50 um, placed at the group's centre. The leaves are
# sized so that none should need it; the count is reported.
set leaf_slew 0.2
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
      puts "Split $label, round $round: no register clock pin over $::leaf_slew ns"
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
split_slow_leaves "as built"
set ct_pad_index 0
foreach clock {core_clk rx_clk host_clk ring_clk} {
  ct_relieve $clock [dict get $ct_depth $clock]
  ct_relieve $clock [dict get $ct_depth $clock]
  ct_balance $clock
  report_sink_spread [tree_sinks [$block findNet $clock]] $clock "$clock sinks after padding"
}

# Delay the other three trees to core_clk's mean arrival
# In shift the tester drives all four clock pins together, and every scan
# flop is a port register of scan_en, so all trees must arrive within the
# port skew limit of one mean. Delay cells go between each pin and its
# trunk, just inside the core. The first cell inserted is a clkbuf_8.
# The other domains' port budgets count from their own mean arrival, so the
# added insertion costs them nothing in func.
set target [mean_arrival [tree_sinks [$block findNet core_clk]] core_clk]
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
foreach clock {core_clk rx_clk host_clk ring_clk} {
  report_sink_spread [tree_sinks [$block findNet $clock]] $clock "$clock sinks"
}

# Put the core_clk trunk and the top three levels on double width and spacing
# These nets run up to 1.6 mm, so their resistance and coupling are halved.
# Lower levels keep the default rule, since double spacing on every tree net
# slowed global routing sixfold.
create_ndr -name clock_trunk -width {met3:0.6 met4:0.6} -spacing {met3:0.6 met4:0.6}
set trunk_nets [concat [list [$block findNet core_clk]] [dict get $ct_trunk_nets core_clk]]
for {set level 0} {$level < 3} {incr level} {
  if {[dict exists $ct_level_nets "core_clk $level"]} {
    lappend trunk_nets {*}[dict get $ct_level_nets "core_clk $level"]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Put [llength $trunk_nets] core_clk trunk nets on double width and spacing"

# Legalize the tree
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
