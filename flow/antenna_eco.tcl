# fec_decoder antenna repair on the routed database

source flow/config.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
set_thread_count $thread_count

# Count the repair rounds done
# Detailed routing leaves some long met3 and met4 wires joined to their driver
# only above the gate's layer, and drops some jumpers of the global repair, so
# diodes or buffers go in on the routed wires. A round costs a detailed route
# of about six minutes on four threads, so at most six run.
set antenna_rounds 6
set round_file $report_dir/antenna_round.txt
set round 0
if {[file exists $round_file]} {
  set channel [open $round_file]
  set round [string trim [read $channel]]
  close $channel
}
set diode_cell sky130_fd_sc_hd__diode_2

# Read the violations of a check_antennas report
# Each is {net pin layer ratio required kind}, kind being side for a metal's
# side-area ratio and area for a gate-area or cut ratio. A VIOLATED line that
# cannot be read stops the stage.
proc antenna_violations {report_file} {
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set violations {}
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*(?:Partial|Cumulative) area ratio:\s*([0-9.eE+-]+)} $line -> ratio]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^\s*Required ratio:\s*([0-9.eE+-]+)\s+\(([A-Za-z ]+)\)} $line -> required kind_text] ||
          $net eq "" || $pin eq "" || $ratio eq ""} {
        error "antenna_eco: cannot read the line '$line' of $report_file"
      }
      set kind [expr {[string match -nocase "*side*" $kind_text] ? "side" : "area"}]
      lappend violations [list $net $pin $layer $ratio $required $kind]
    }
  }
  return $violations
}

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
  set channel [open $report_dir/antenna_left.txt w]
  puts $channel $antenna_nets
  close $channel
  if {$antenna_nets == 0} {
    exit
  }
  if {$round >= $antenna_rounds} {
    puts "Antenna rounds ended with $antenna_nets nets over the ratio (see $report_dir/antenna.rpt)"
    exit
  }

  # Choose between diodes and a buffer for each pin over the ratio
  # A diode_2 joined to the gate from met1 raises a side-area limit from 400
  # (no diffusion joined below the layer) to 2,774, and each further diode by
  # only 174. Where more than four diodes would be needed, a buf_8 goes beside
  # the gate: the long wire then ends on its input's 0.7425 um2 of gate area,
  # and a short net joins the buffer to the gate. repair_antennas puts in as
  # many diodes as its estimate asks (ten at once on one net in a trial), which
  # crowds the gate's rows and loads the net. Clock nets get diodes only.
  set violations [antenna_violations $report_dir/antenna.rpt]
  set block [ord::get_db_block]
  set buffer_pins {}
  foreach violation $violations {
    lassign $violation net_name pin_name layer ratio required kind
    if {$kind ne "side"} {
      continue
    }
    set diff [expr {$required > 400.5 ? ($required - 2600.0) / 400.0 : 0.0}]
    set needed [expr {(1.1 * $ratio - 2600.0) / 400.0}]
    set diodes [expr {int(ceil(($needed - $diff) / 0.4347))}]
    set net [$block findNet $net_name]
    if {$diodes <= 4 || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet* $net_name] ||
        [llength [$net getBTerms]] > 0} {
      continue
    }
    set clock_net 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {$clock_net} {
      continue
    }
    if {![dict exists $buffer_pins $net_name] || [lsearch -exact [dict get $buffer_pins $net_name] $pin_name] < 0} {
      dict lappend buffer_pins $net_name $pin_name
    }
  }

  remove_fillers
  if {[dict size $buffer_pins] > 0} {
    # Buffer the gates that diodes cannot protect; diodes wait for the next round
    source flow/corners.tcl
    set cells_before {}
    foreach inst [$block getInsts] {
      dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    set antenna_index 0
    set antenna_buffers 0
    dict for {net_name pin_names} $buffer_pins {
      # Pins of one net within 20 um of the first share a buffer
      set groups {}
      foreach pin_name $pin_names {
        set slash [string last "/" $pin_name]
        set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
          lassign [lindex $groups $index 0] first_x first_y
          if {abs($first_x - $x) + abs($first_y - $y) < 20000} {
            lset groups $index 1 [concat [lindex $groups $index 1] [list $pin_name]]
            set placed 1
            break
          }
        }
        if {!$placed} {
          lappend groups [list [list $x $y] [list $pin_name]]
        }
      }
      foreach group $groups {
        lassign $group point names
        while {[$block findInst antennabuf_$antenna_index] ne "NULL"} {
          incr antenna_index
        }
        # Find each pin by its own name, since a list of escaped names matches nothing
        set load_pins {}
        foreach name $names {
          set pin [get_pins $name]
          if {[llength $pin] != 1} {
            error "antenna_eco: no pin $name"
          }
          lappend load_pins $pin
        }
        set first [lindex $names 0]
        set slash [string last "/" $first]
        set iterm [[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
        set old_driver [[[$iterm getNet] getFirstOutput] getInst]

        # insert_buffer appends a number to the names that it is given
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins \
          -location [list [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]] \
          -buffer_name antennabuf_$antenna_index -net_name antennanet_$antenna_index
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {$buffer eq $old_driver} {
          error "antenna_eco: no buffer went in on $net_name"
        }
        puts "Put [$buffer getName] on $net_name beside [join $names {, }]"
        incr antenna_index
        incr antenna_buffers
      }
    }
    puts "Put $antenna_buffers buffers beside gates over the antenna ratio"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
    detailed_placement -max_displacement $max_displacement

    # Free the wires of every net on a new or moved cell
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
    puts "Freed the wires of [dict size $freed] nets on new or moved cells"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt
  } else {
    # Put diodes on the nets over the ratio
    repair_antennas $diode_cell -iterations 1
  }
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
