# fec_decoder repair on the routed wires

source flow/config.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
set_thread_count $thread_count
set pins_file $report_dir/eco_no_access_pins.txt

# The point halfway along a net's routed path between two of its pins
# Returns {x y length} in database units, or "" when the wire does not join them.
# The router writes each piece of wire as a path of its own, so pieces are
# joined where their points meet, and a piece is split where another ends on it.
# Vias join layers at one point, so the layer of a point is not kept.
# Pins join the points on their shapes.
proc route_midpoint {net from_iterm to_iterm} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set junctions {}
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
        $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      lappend junctions $point
      if {$previous ne "" && $previous ne $point} {
        lappend pieces [list $previous $point]
      }
      set previous $point
    }
  }
  rename $decoder ""
  # Split pieces at the ends of others and at vias that stand alone on them
  set points [lsort -unique $junctions]
  set edges {}
  foreach piece $pieces {
    lassign $piece first last
    lassign $first x1 y1
    lassign $last x2 y2
    set inner {}
    foreach point $points {
      lassign $point x y
      if {$point eq $first || $point eq $last} {
        continue
      }
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2) ||
          $y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend inner [list [expr {abs($x - $x1) + abs($y - $y1)}] $point]
      }
    }
    set chain [list $first]
    foreach entry [lsort -integer -index 0 $inner] {
      lappend chain [lindex $entry 1]
    }
    lappend chain $last
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set a [lindex $chain [expr {$index - 1}]]
      set b [lindex $chain $index]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  if {[dict size $edges] == 0} {
    return ""
  }

  # Join the points on one pin, since the router passes through pins
  # On a net with a row of antenna diodes the wire runs from diode to diode
  # through their pins' shapes.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    foreach point [dict keys $edges] {
      lassign $point x y
      if {$x >= [$box xMin] - 100 && $x <= [$box xMax] + 100 && $y >= [$box yMin] - 100 && $y <= [$box yMax] + 100} {
        lappend inside $point
      }
    }
    for {set index 1} {$index < [llength $inside]} {incr index} {
      set a [lindex $inside 0]
      set b [lindex $inside $index]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }

  # The points nearest each pin
  set ends {}
  foreach iterm [list $from_iterm $to_iterm] {
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach point [dict keys $edges] {
      set distance [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    # A pin that the wire does not reach is no end of it
    if {$best_distance > 10000} {
      return ""
    }
    lappend ends $best
  }
  lassign $ends start goal
  # Shortest path over the pieces
  set distance [dict create $start 0]
  set before [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open] > 0} {
    set current ""
    foreach point $open {
      if {$current eq "" || [dict get $distance $point] < [dict get $distance $current]} {
        set current $point
      }
    }
    set open [lsearch -all -inline -not -exact $open $current]
    dict set done $current 1
    if {$current eq $goal} {
      break
    }
    foreach entry [dict get $edges $current] {
      lassign $entry next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $current] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set before $next $current
      }
    }
  }
  if {![dict exists $done $goal]} {
    return ""
  }
  set path [list $goal]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $before [lindex $path 0]]]
  }
  # Walk half the length
  set total [dict get $distance $goal]
  set half [expr {$total / 2.0}]
  for {set index 1} {$index < [llength $path]} {incr index} {
    set a [lindex $path [expr {$index - 1}]]
    set b [lindex $path $index]
    set at_a [dict get $distance $a]
    set at_b [dict get $distance $b]
    if {$at_b >= $half} {
      set share [expr {$at_b > $at_a ? ($half - $at_a) / double($at_b - $at_a) : 0.0}]
      set x [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}]
      set y [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]
      return [list $x $y $total]
    }
  }
  return [list {*}$goal $total]
}

# Free the wires of nets on pins left without access, in a new session
# Routing again in the session that stopped on DRT-1231 keeps that attempt's
# shorts, so the repaired database is read again here.
if {[file exists $pins_file]} {
  read_db $out_dir/$design_name.eco.odb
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
  read_db $out_dir/$design_name.odb
  source flow/corners.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use $dont_use_cells
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  set block [ord::get_db_block]

  # Extract the routed wires at both corners, each in a session of its own
  set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(EXTRACT_DB) $out_dir/$design_name.odb
  foreach {corner rules} [list $corner_slow max $corner_fast min] {
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_RULES) $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    puts [exec $openroad -no_init -no_splash -threads $thread_count -exit flow/extract.tcl 2>@1]
  }
  set_flow_parasitics
  set ::clock_tree_built 1
  read_flow_sdc
  foreach corner [list $corner_slow $corner_fast] {
    read_spef -corner $corner $out_dir/$corner.spef
  }
  report_corner_slack $report_dir/slack.rpt routed
  with_scan_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_routed.rpt}

  # Note each cell's master and place
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted wires
  # Diodes and detours of the routes left about 1,200 pins over the slew limit
  # on the first tree of this flow, and setup 0.3 ns short at ss.
  global_route -start_incremental

  # Sharpen slow clock edges at register pins
  # Register clock pins must see at most 150 ps at typical. The tree and the
  # hung gates leave some register pins on long upper-level nets, so pins
  # within 100 um of each other on one net whose slew at ss is over 0.2 ns
  # get a clkbuf_4 of their own.
  # Only flip-flops and latches are sharpened. The limit binds register clock
  # pins, and a clock gate's own clock input is not one: a slow edge there only
  # adds to the gate's delay. Trial tree-4 sharpened 52 and then 35 gate-copy
  # inputs, and the clkbuf_4 in series made their registers the latest of
  # core_clk by up to 0.6 ns (skew 1.02 ns at ss). On that trial, register
  # pins at up to 0.191 ns at ss saw at most 0.113 ns at typical.
  set sharpen_slew 0.2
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
      if {[get_property [get_pins [$iterm getName /]] slew_max] > $sharpen_slew} {
        dict lappend slow_pins [[$iterm getNet] getName] $iterm
      }
    }
  }
  set sharpen_index 0
  set sharpen_count 0
  dict for {net_name iterms} $slow_pins {
    set groups {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [[[lindex $groups $index 0] getInst] getLocation] first_x first_y
        if {[llength [lindex $groups $index]] < 8 && abs($first_x - $x) + abs($first_y - $y) < 100000} {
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
      set load_pins [lmap iterm $group {get_pins [$iterm getName /]}]
      # A second repair round finds the first round's buffers
      while {[$block findInst clkbuf_sharp_$sharpen_index] ne "NULL"} {
        incr sharpen_index
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $load_pins \
        -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
        -buffer_name clkbuf_sharp_${sharpen_index} -net_name clknet_sharp_${sharpen_index}
      incr sharpen_index
      incr sharpen_count
    }
  }

  # Check that every slow pin moved to a buffer of its own
  # A list of pin names with escaped brackets once matched nothing, and the
  # buffers went in without loads behind a warning only.
  dict for {net_name iterms} $slow_pins {
    foreach iterm $iterms {
      if {[[$iterm getNet] getName] eq $net_name} {
        error "eco: [$iterm getName /] is still on $net_name after sharpening"
      }
    }
  }
  puts "Sharpened the clock edge of [llength [concat {*}[dict values $slow_pins]]] register pins with $sharpen_count buffers"

  # Upsize the drivers of nets over the slew limit, and size for setup
  # Buffers that a repair adds make nets without extracted parasitics, which
  # the resizer times by wire-load models. Placed so, a clkbuf_1 drove 0.3 pF
  # with 5.4 ns of slew on a trial of this repair. Only drive strengths change
  # here, so every net keeps its extracted wires.
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size] &&
          [lsearch -exact $dont_use_cells [$master getName]] < 0} {
        dict lappend sizes $family $size
      }
    }
  }
  # The scan enable's nets are sized and buffered with the rest (with_scan_free).
  unset_case_analysis [get_ports {scan_en test_mode}]
  set upsize_slew 0.65
  for {set round 0} {$round < 5} {incr round} {
    set upsized 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver ""
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$driver eq "" || $worst <= $upsize_slew ||
          ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
        continue
      }
      set next_size ""
      foreach other [dict get $sizes $family] {
        if {$other > $size && ($next_size eq "" || $other < $next_size)} {
          set next_size $other
        }
      }
      if {$next_size ne ""} {
        $driver swapMaster [[ord::get_db] findMaster ${family}_$next_size]
        incr upsized
      }
    }
    puts "Upsized $upsized drivers of nets over $upsize_slew ns of slew"
    if {$upsized == 0} {
      break
    }
  }

  # Put a buffer beside drivers that cannot drive their routed nets
  # repair_design does not buffer a net that a macro drives, and it left a
  # nor2_8, the largest size, driving 0.13 pF of routed wire with 0.77 ns of
  # slew at ss (trial eco-2). An SRAM data output there drove 29 fF of wire to
  # a buffer 100 um away, against its Liberty limit of 27.56 fF. Such a net
  # gets a buf_8 at its driver's pin, which takes every load; the driver then
  # sees one short wire, and the buffer's new nets are routed below. A macro
  # output is buffered from 80% of its limit, since the reroute of a changed
  # neighbour can add a few fF; any other driver from the upsizing threshold,
  # after the upsizing above has found no larger size. A buffer or inverter
  # driver is left to repair_design, which splits its loads, since a buf_8
  # behind it would drive the same net.
  # In the session, the driver's net keeps its extracted wire until it is
  # routed again below, so the repairers still see it long.
  set macro_cap_limit 0.02756e-12
  set macro_cap_share 0.8
  set scene_slow [sta::find_scene $corner_slow]
  set pin_buffers 0
  set pin_index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$driver eq "" || $loads eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set capacitance [[get_nets [$net getName]] capacitance $scene_slow max]
      if {$capacitance <= $macro_cap_share * $macro_cap_limit} {
        continue
      }
      set reason [format "%.2f fF" [expr {$capacitance * 1e15}]]
    } elseif {$worst > $upsize_slew &&
              ![regexp {__(buf|clkbuf|inv|clkinv)_} [$master getName]]} {
      set reason [format "%.3f ns" $worst]
    } else {
      continue
    }
    while {[$block findInst pinbuf_$pin_index] ne "NULL"} {
      incr pin_index
    }
    lassign [$driver getAvgXY] found x y
    set load_pins [lmap iterm $loads {get_pins [$iterm getName /]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name pinbuf_$pin_index -net_name pinnet_$pin_index
    puts "Buffered [$net getName] at [$driver getName /] ([$master getName], $reason, [llength $loads] loads)"
    incr pin_buffers
  }
  puts "Put $pin_buffers buffers beside drivers that cannot drive their routed nets"

  # Put a repeater halfway along a long route
  # A buffer or inverter at its largest size that drives one load through a
  # long route stays over the limit after the steps above: upsizing has no
  # larger size, the pin buffer above leaves buffer drivers alone, and
  # repair_design judges wire length by its own estimate, which misses a
  # detour. On run final-13 a buf_16 drove the read address pin addr1[5] of
  # the symbol SRAM g_symbol[1] through about 1,350 um of route, 660 um of it
  # on met1 along the SRAM's top edge, with 0.877 ns of slew at ss, and all
  # three rounds left it so. Such a net gets a buf_8 at the point of its routed
  # path from driver to load that halves the path's length; the legaliser
  # below puts it on the nearest free site, and the two halves are routed again.
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
        [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0
    set worst_load ""
    foreach iterm [$net getITerms] {
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
          set worst_load $iterm
        }
      }
    }
    if {$driver eq "" || $worst <= $upsize_slew} {
      continue
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_([0-9]+)$} $master_name -> family size]} {
      continue
    }
    set larger 0
    foreach other [expr {[dict exists $sizes $family] ? [dict get $sizes $family] : {}}] {
      if {$other > $size} {
        set larger 1
      }
    }
    # Antenna diodes are loads of the net but no logic
    set logic_loads [lsearch -all -inline -not -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] *__diode_*]
    if {$larger || [llength $logic_loads] != 1} {
      continue
    }
    set midpoint [route_midpoint $net $driver $worst_load]
    if {$midpoint eq ""} {
      error "eco: no routed path from [$driver getName /] to [$worst_load getName /] on [$net getName]"
    }
    lassign $midpoint x y length
    set load_pins [lmap iterm $loads {get_pins [$iterm getName /]}]
    # insert_buffer appends a number to the names that it is given
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name repeater_ -net_name repeaternet_
    set repeater [[[$worst_load getNet] getFirstOutput] getInst]
    puts [format "Put %s on %s at (%.1f, %.1f) halfway along %.0f um of route from %s (%s) to %s, %.3f ns" \
      [$repeater getName] [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$length / 1000.0}] \
      [$driver getName /] $master_name [$worst_load getName /] $worst]
    incr repeaters
  }
  puts "Put $repeaters repeaters halfway along long routes"

  # Buffer the nets that upsizing leaves over the slew limit
  # On run full-5, 87 pins stayed over 0.75 ns at ss, most of them the scan
  # enable's branch into the register ring, which the flow did not see while
  # scan_en was held constant. The new buffers' nets are timed on wire-load
  # estimates until they are routed below. Nets are repaired from 10% under the
  # limit: on trial tree-4 a buf_16 that this repair passed drove an SRAM data
  # input at 0.756 ns at ss once its net was routed again with diodes.
  repair_design -slew_margin 10 -cap_margin 0
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Give the new buffers the drive of a buf_8 at least
  # The repairer sizes them for nets that have no wires yet. On run final-3
  # such buffers drove their routed nets with up to 3.5 ns of slew at ss.
  set strengthened 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [string match clkbuf_sharp_* [$inst getName]]} {
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_([0-9]+)$} [[$inst getMaster] getName] -> family size] &&
        $size < 8} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__${family}_8]
      incr strengthened
    }
  }
  puts "Gave $strengthened new buffers the drive of a buf_8"
  repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_gate_cloning -skip_buffer_removal

  # Repair hold with margin over the new routes
  # The upsized drivers and rerouted nets left scan inputs 30 ps short of hold
  # at ff after the repair with a margin of 20 ps.
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 1
  detailed_placement -max_displacement $max_displacement

  # Free the wires of every net on a new, resized or moved cell
  set freed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $freed [$net getName]]} {
        dict set freed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "Freed the wires of [dict size $freed] nets on changed cells"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  global_connect
  write_db $out_dir/$design_name.eco.odb
}

# Route the changed nets in detail
# Exit code 3 asks make for another session.
set drc_report $report_dir/drc_eco.rpt
set route_text ""
if {[catch {tee -variable route_text [list detailed_route -output_drc $drc_report -verbose 1 \
    -droute_end_iter 16]} message]} {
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
file delete $pins_file $out_dir/$design_name.eco.odb

# Fill the empty sites
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_eco.rpt

# Count the router's remaining violations
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Detailed route violations after the repair: $violations"

# Save
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
