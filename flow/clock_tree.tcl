# fec_decoder clock trees
#
# Each clock's tree is built here rather than by the tree builder, in four
# steps:
#
# - Leaves. The clock's registers are cut into groups of nearby registers by
#   repeated halving, and each group gets one driver at its centre: a copy
#   of its clock gate for gated registers, a clkbuf_4 for free ones. Each
#   SRAM clock pin gets a clkbuf_16 beside it. Every register is then one
#   cell below the upper tree, gated or not, so gated and free registers
#   arrive together, and a gate whose registers span the die needs no tree
#   of its own below it. A gate's copies take its enable and test enable,
#   so each copy gates its group exactly as the gate did.
# - Upper tree. The leaf drivers are halved again along the wider side of
#   their spread, level by level, and each part gets a clkinv_16 at the
#   centre of the parts below it, so that all leaves sit at the same depth
#   and the branches of an inverter have about equal wire. One clkinv_16 at
#   the pin feeds the top, and the level count is odd, so every path holds
#   an even number of inverters.
# - SRAM clock buffers hang on the nearest bottom inverter.
# - Bottom inverters whose leaves see a slow edge hand their farthest leaves
#   to a neighbour, and early leaves get a delay cell ahead of their driver.
#
# A clkinv_16 at the slow corner takes 0.19 ns into 0.1 pF, where a
# clkbuf_16 (two inverters inside) takes 0.38 ns; with the builder's
# clkbuf_16 stages at 0.37 to 0.46 ns, nine stages took core_clk to 3.6 ns
# at ss before any gate was hung.

set ct_inverter sky130_fd_sc_hd__clkinv_16
# Leaves: a gate copy or a clock buffer drives its group of registers
# directly. At ss a clock gate (sdlclkp_4) takes 0.45 ns and gives 0.18 ns
# of slew into 0.03 pF, and a clkbuf_4 takes 0.40 ns into as much. A group
# holds at most eight registers and an estimated load of ct_gated_load or
# ct_free_load pF: each register pin takes 2.5 fF and the wire about
# 0.19 fF per um of the group's half-perimeter, times the square root of
# the count over 1.5. The estimate runs high: with 0.033 and 0.038 pF no
# register clock pin reached 0.2 ns at ss, and with 0.04 and 0.045 pF 693
# pins passed 0.18 ns.
set ct_free_leaf sky130_fd_sc_hd__clkbuf_4
set ct_sram_leaf sky130_fd_sc_hd__clkbuf_16
set ct_gated_count 8
set ct_gated_load 0.033
set ct_free_count 8
set ct_free_load 0.038
# Leaf drivers under one bottom inverter, on average, and the largest
# estimated load of a bottom inverter in pF: a heavier one is halved once,
# once only, so that its parent drives at most twice its fan-out.
set ct_bottom_fanout 12
set ct_bottom_limit 0.25
# Clearance kept from macros, in um
set ct_macro_clearance 8.0

# Location of a pin, from its placed instance
proc ct_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc ct_bbox {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc ct_centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set count [llength $items]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Halve a list of {object x y} along the wider side of its spread
proc ct_halve {items} {
  lassign [ct_bbox $items] x0 y0 x1 y1
  set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Estimated load of a group of register pins, in pF
proc ct_group_load {items} {
  lassign [ct_bbox $items] x0 y0 x1 y1
  set count [llength $items]
  set span [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]
  expr {$count * 0.0025 + 0.00019 * $span * max(1.0, sqrt($count) / 1.5)}
}

# Cut {object x y} items into leaves by count and estimated load
proc ct_groups {items max_count max_load} {
  if {[llength $items] == 0} {
    return {}
  }
  if {[llength $items] == 1 || ([llength $items] <= $max_count && [ct_group_load $items] <= $max_load)} {
    return [list $items]
  }
  lassign [ct_halve $items] first second
  concat [ct_groups $first $max_count $max_load] [ct_groups $second $max_count $max_load]
}

# Move a point out of any macro and into the core
proc ct_legal_point {x y} {
  set block [ord::get_db_block]
  set clearance [expr {int($::ct_macro_clearance * 1000)}]
  foreach inst $::ct_macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $clearance}]
    set y0 [expr {[$box yMin] - $clearance}]
    set x1 [expr {[$box xMax] + $clearance}]
    set y1 [expr {[$box yMax] + $clearance}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set margin 5000
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  list $x $y
}

proc ct_place {inst x y} {
  lassign [ct_legal_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Create a cell driving a new clock net
proc ct_driver {master_name inst_name net_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $inst_name]
  ct_place $inst $x $y
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set output [expr {[string match *clkinv* $master_name] ? "Y" : "X"}]
  [$inst findITerm $output] connect $net
  return $inst
}

proc ct_is_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

# Connect a group's register pins to a net
proc ct_connect_group {group net} {
  foreach item $group {
    [lindex $item 0] connect $net
  }
}

# Build the leaves of a clock: returns their drivers' clock inputs
proc ct_make_leaves {clock} {
  set block [ord::get_db_block]
  set net [$block findNet $clock]
  set free {}
  set gates {}
  set sram_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      error "clock_tree: $clock is driven by [$iterm getName /]"
    } elseif {[ct_is_gate $inst]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sram_pins [list $iterm {*}[ct_xy $iterm]]
    } elseif {$pin in {CLK GATE_N}} {
      lappend free [list $iterm {*}[ct_xy $iterm]]
    } else {
      error "clock_tree: $clock reaches [$iterm getName /], which is no register clock pin"
    }
    $iterm disconnect
  }
  set leaves {}

  # Free registers: a clock buffer for each group
  set groups [ct_groups $free $::ct_free_count $::ct_free_load]
  foreach group $groups {
    set index [incr ::ct_leaf_index]
    lassign [ct_centroid $group] x y
    set buffer [ct_driver $::ct_free_leaf clkleaf_${index}_$clock clknet_leaf_${index}_$clock $x $y]
    ct_connect_group $group [[$buffer findITerm X] getNet]
    lappend leaves [$buffer findITerm A]
  }
  set free_leaves [llength $groups]

  # SRAM clock pins: a clock buffer beside each, hung on the tree once it is
  # built (ct_hang_srams)
  foreach item $sram_pins {
    set index [incr ::ct_leaf_index]
    lassign $item iterm x y
    set buffer [ct_driver $::ct_sram_leaf clkleaf_${index}_$clock clknet_leaf_${index}_$clock $x $y]
    $iterm connect [[$buffer findITerm X] getNet]
    dict lappend ::ct_sram_leaves $clock [$buffer findITerm A]
  }

  # Gated registers: the gate keeps its first group and is copied for the rest
  set copies 0
  set gated 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[ct_is_gate $inst] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {CLK GATE_N}} {
        error "clock_tree: [$gated_net getName] reaches [$iterm getName /], which is no register clock pin"
      }
      lappend sinks [list $iterm {*}[ct_xy $iterm]]
      $iterm disconnect
    }
    incr gated [llength $sinks]
    set group_index 0
    foreach group [ct_groups $sinks $::ct_gated_count $::ct_gated_load] {
      if {$group_index == 0} {
        set cell $gate
        set cell_net $gated_net
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$group_index"]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
            [$cell findITerm $pin] connect [$iterm getNet]
          }
        }
        set cell_net [odb::dbNet_create $block "[$gated_net getName]_copy_$group_index"]
        $cell_net setSigType CLOCK
        [$cell findITerm GCLK] connect $cell_net
        incr copies
      }
      ct_connect_group $group $cell_net
      ct_place $cell {*}[ct_centroid $group]
      lappend leaves [$cell findITerm CLK]
      incr group_index
    }
  }
  puts [format "%s: %d free registers in %d leaves, %d SRAM clock pins, %d gated registers under %d gates and %d copies" \
    $clock [llength $free] $free_leaves [llength $sram_pins] $gated [llength $gates] $copies]
  return $leaves
}

# Estimated load of a bottom inverter, in pF: leaf inputs of about 3 fF and
# wire over the group's half-perimeter, times the square root of the count
proc ct_bottom_load {items} {
  lassign [ct_bbox $items] x0 y0 x1 y1
  set count [llength $items]
  set span [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]
  expr {$count * 0.003 + 0.00019 * $span * max(1.0, sqrt($count) / 1.5)}
}

# Build the upper tree over a list of {iterm x y} at equal depth
# Returns a list of {inverter x y}: one, or at the bottom level as many as
# keep each inverter's estimated load within ct_bottom_limit pF.
proc ct_node {items level depth clock} {
  if {$level == $depth} {
    # A heavy group is halved once, so that its parent drives at most twice
    # its fan-out.
    if {$level > 0 && [llength $items] > 1 && [ct_bottom_load $items] > $::ct_bottom_limit} {
      set groups [ct_halve $items]
    } else {
      set groups [list $items]
    }
    set nodes {}
    foreach group $groups {
      set name ${clock}_L${level}_[incr ::ct_node_index]
      lassign [ct_centroid $group] x y
      set inverter [ct_driver $::ct_inverter clkinv_$name clknet_$name $x $y]
      set output [[$inverter findITerm Y] getNet]
      foreach item $group {
        [lindex $item 0] connect $output
      }
      dict lappend ::ct_level_nets "$clock $level" $output
      lassign [$inverter getLocation] x y
      lappend nodes [list $inverter $x $y]
    }
    return $nodes
  }
  # Split into two or four parts, as the level's fan-out says
  set parts [list $items]
  for {set fanout [lindex $::ct_fanouts $level]} {$fanout > 1} {set fanout [expr {$fanout / 2}]} {
    set halves {}
    foreach part $parts {
      if {[llength $part] > 1} {
        lappend halves {*}[ct_halve $part]
      } else {
        lappend halves $part
      }
    }
    set parts $halves
  }
  set children {}
  foreach part $parts {
    lappend children {*}[ct_node $part [expr {$level + 1}] $depth $clock]
  }
  lassign [ct_centroid $children] x y
  set name ${clock}_L${level}_[incr ::ct_node_index]
  set inverter [ct_driver $::ct_inverter clkinv_$name clknet_$name $x $y]
  set output [[$inverter findITerm Y] getNet]
  foreach child $children {
    [[lindex $child 0] findITerm A] connect $output
  }
  dict lappend ::ct_level_nets "$clock $level" $output
  lassign [$inverter getLocation] x y
  list [list $inverter $x $y]
}

# Build a clock's whole tree from its pin
proc ct_build {clock} {
  set block [ord::get_db_block]
  set ::ct_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::ct_macros $inst
    }
  }
  set ::ct_leaf_index 0
  set leaves [ct_make_leaves $clock]
  dict set ::ct_leaves $clock $leaves
  if {[dict exists $::ct_sram_leaves $clock]} {
    dict lappend ::ct_leaves $clock {*}[dict get $::ct_sram_leaves $clock]
  }
  set items [lmap iterm $leaves {list $iterm {*}[ct_xy $iterm]}]
  # Levels of inverters: an odd count, so that one trunk inverter makes the
  # total even. Each level splits in two; up to two of the lowest levels,
  # whose wires are short, split in four where that is needed to keep the
  # leaves under one bottom inverter near ct_bottom_fanout.
  set needed [expr {([llength $items] + $::ct_bottom_fanout - 1) / $::ct_bottom_fanout}]
  set depth 0
  while {(1 << ($depth + min($depth, 2))) < $needed || $depth % 2 == 1} {
    incr depth
  }
  set ::ct_fanouts [lrepeat $depth 2]
  set bottom 1
  foreach fanout $::ct_fanouts {
    set bottom [expr {$bottom * $fanout}]
  }
  for {set level [expr {$depth - 1}]} {$level >= 0 && $bottom < $needed} {incr level -1} {
    lset ::ct_fanouts $level 4
    set bottom [expr {$bottom * 2}]
  }
  set ::ct_node_index 0
  lassign [lindex [ct_node $items 0 $depth $clock] 0] top top_x top_y

  # Trunk: one inverter at the pin, which makes each path's count even
  set box [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inverter [ct_driver $::ct_inverter clkinv_${clock}_trunk_1 clknet_${clock}_trunk_1 $pin_x $pin_y]
  set trunk_net [[$inverter findITerm Y] getNet]
  [$top findITerm A] connect $trunk_net
  [$inverter findITerm A] connect [$block findNet $clock]
  ct_hang_srams $clock $depth
  global_connect
  dict set ::ct_trunk_nets $clock [list $trunk_net]
  dict set ::ct_depth $clock $depth
  puts [format "%s: %d leaves, %d levels of inverters with fan-outs %s, 1 trunk inverter" $clock [llength $items] \
    [expr {$depth + 1}] $::ct_fanouts]
}

# Pad early leaves
# Each leaf's arrival is read at one of its registers; a leaf more than
# ct_pad_threshold ns before the clock's 99th percentile less 0.05 ns gets a delay cell
# ahead of its driver, sized by how early it is (a clkbuf_1 there adds
# about 0.2 ns at ss, a clkdlybuf4s25_1 0.5 ns). Two rounds.
set ct_pad_threshold 0.25
proc ct_balance {clock} {
  set pads 0
  for {set round 0} {$round < 2} {incr round} {
    set arrivals {}
    foreach input [dict get $::ct_leaves $clock] {
      set inst [$input getInst]
      set output [$inst findITerm [expr {[ct_is_gate $inst] ? "GCLK" : "X"}]]
      set sink ""
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set sink $iterm
          break
        }
      }
      set time [clock_arrival $sink $clock]
      if {$time eq ""} {
        error "clock_tree: no $clock arrival at [$sink getName /]"
      }
      lappend arrivals [list $input $time]
    }
    set times [lsort -real [lmap item $arrivals {lindex $item 1}]]
    set target [expr {[lindex $times [expr {[llength $times] * 99 / 100}]] - 0.05}]
    set channel [open $::report_dir/leaf_arrivals_$clock.rpt [expr {$round == 0 ? "w" : "a"}]]
    foreach item $arrivals {
      lassign $item input time
      lassign [[$input getInst] getLocation] x y
      puts $channel [format "round %d %-70s %-30s %.3f %.1f %.1f" $round [$input getName /] \
        [[[$input getInst] getMaster] getName] $time [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    close $channel
    set padded 0
    foreach item $arrivals {
      lassign $item input time
      set early [expr {$target - $time}]
      if {$early < $::ct_pad_threshold} {
        continue
      }
      if {$early > 0.75} {
        set cell sky130_fd_sc_hd__clkdlybuf4s50_1
      } elseif {$early > 0.45} {
        set cell sky130_fd_sc_hd__clkdlybuf4s25_1
      } else {
        set cell sky130_fd_sc_hd__clkbuf_1
      }
      lassign [[$input getInst] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$input getName /]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkpad_[incr ::ct_pad_index]_$clock -net_name clknet_pad_${::ct_pad_index}_$clock
      incr padded
    }
    puts [format "%s: padded %d of %d leaves against %.3f ns, round %d" $clock $padded [llength $arrivals] $target $round]
    incr pads $padded
    if {$padded == 0} {
      break
    }
    update_arrivals
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}


# Hang each SRAM clock buffer on the nearest bottom inverter
# The SRAM clock pins lie at the macros' corners, up to 700 um from any
# register. Kept in the halving, the west column's pins gave a bottom
# inverter 600 um of wire and its parent 0.4 pF, and made their leaves the
# latest at 3.5 ns. Hung on the nearest bottom inverter, only that
# inverter carries the long wire; the clkbuf_16 beside the pin drives it.
proc ct_hang_srams {clock depth} {
  if {![dict exists $::ct_sram_leaves $clock]} {
    return
  }
  foreach input [dict get $::ct_sram_leaves $clock] {
    lassign [[$input getInst] getLocation] x y
    set best ""
    foreach net [dict get $::ct_level_nets "$clock $depth"] {
      lassign [[[net_driver $net] getInst] getLocation] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $input connect $best
  }
}

# Relieve bottom inverters whose leaves see a slow edge
# The repair stage gives each register or clock gate clock pin over 0.2 ns
# at ss on the routed wires a clkbuf_4 of its own, which on trial tree-4 put 52 gate copies and
# their registers 0.7 ns after the rest. A bottom inverter whose leaf inputs
# see more than ct_leaf_input_slew ns at ss on the placement estimate hands
# its farthest leaves, up to half of them, each to the nearest other bottom
# inverter within ct_relieve_reach um whose leaves see at most 0.12 ns,
# three at most to each. It runs twice. A second inverter on the same parent
# instead (trial t12) slowed the parents and put the 95th percentile
# 0.13 ns later.
set ct_leaf_input_slew 0.15
set ct_relieve_reach 300.0
proc ct_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
  }
  return $worst
}
proc ct_relieve {clock depth} {
  set nets [dict get $::ct_level_nets "$clock $depth"]
  set slow {}
  set fast {}
  foreach net $nets {
    set slew [ct_net_slew $net]
    lassign [[[net_driver $net] getInst] getLocation] x y
    if {$slew > $::ct_leaf_input_slew} {
      lappend slow [list $net $x $y]
    } elseif {$slew <= 0.12} {
      lappend fast [list $net $x $y]
    }
  }
  set moved 0
  set taken {}
  foreach item $slow {
    lassign $item net x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [ct_xy $iterm] load_x load_y
        lappend loads [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y]
      }
    }
    set loads [lsort -integer -decreasing -index 1 $loads]
    foreach load [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
      lassign $load iterm - load_x load_y
      set best ""
      foreach candidate $fast {
        lassign $candidate other other_x other_y
        set distance [expr {(abs($other_x - $load_x) + abs($other_y - $load_y)) / 1000.0}]
        if {$distance > $::ct_relieve_reach || ([dict exists $taken $other] && [dict get $taken $other] >= 3)} {
          continue
        }
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict incr taken $best
        incr moved
      }
    }
  }
  puts [format "%s: %d bottom inverters over %.2f ns at their leaves, %d leaves moved to others" \
    $clock [llength $slow] $::ct_leaf_input_slew $moved]
  update_arrivals
}
