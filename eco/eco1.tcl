# fec_decoder ECO 1 on release 1.1's final database

source flow/config.tcl
set release_dir $::env(ECO_RELEASE_DIR)
set patch_file $build_dir/patch/eco1_cells.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $thread_count
set pins_file $report_dir/eco_no_access_pins.txt
set drc_report $report_dir/drc.rpt
set route_passes 16

# Route the saved edits in a new session, first freeing the wires of nets on
# pins left without access by an earlier attempt (DRT-1231), since routing
# again in the session that stopped keeps that attempt's shorts
if {[file exists $pins_file]} {
  read_db $out_dir/$design_name.placed.odb
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set block [ord::get_db_block]
  set channel [open $pins_file]
  foreach pin_name [split [string trim [read $channel]] "\n"] {
    set slash [string last "/" $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco1: freeing the wires of [$net getName] for $pin_name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
} else {
  # Read the release and its extracted parasitics
  read_db $release_dir/$design_name.odb
  source flow/corners.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use $dont_use_cells
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
  set_flow_parasitics
  set ::clock_tree_built 1
  read_flow_sdc
  foreach corner [list $corner_slow $corner_fast] {
    read_spef -corner $corner $release_dir/$corner.spef
  }
  report_corner_slack $report_dir/slack.rpt release
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Note each cell's master, place and status
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental

  # Apply the gate patch
  # The patch names release nets by name and new nets eco1_net*; each command notes the nets it touches.
  set touched_nets {}
  set new_cells {}
  set removed_cells {}

  proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
    }
    return $net
  }

  proc eco_cell {name master connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net_name} $connections {
      set net [find_net $net_name]
      [$inst findITerm $pin] connect $net
      lappend ::touched_nets $net_name
    }
    lappend ::new_cells $name
  }

  # Move a register output's functional loads to the new net; its scan load stays
  proc eco_substitute {register pin net_name} {
    set old_net [[[$::block findInst $register] findITerm $pin] getNet]
    set new_net [find_net $net_name]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD}} {
        continue
      }
      if {[[$iterm getInst] getName] in $::new_cells} {
        continue
      }
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend ::touched_nets [$old_net getName] $net_name
  }

  proc eco_rewire {instance pin net_name} {
    set iterm [[$::block findInst $instance] findITerm $pin]
    lappend ::touched_nets [[$iterm getNet] getName] $net_name
    $iterm disconnect
    $iterm connect [find_net $net_name]
  }

  proc eco_remove {instance} {
    set inst [$::block findInst $instance]
    lappend ::removed_cells [list $instance [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend ::touched_nets [$net getName]
      }
    }
    odb::dbInst_destroy $inst
  }

  source $patch_file
  set touched_nets [lsort -unique $touched_nets]

  # Delete the nets that the removed cells leave without pins
  set deleted_nets {}
  foreach net_name $touched_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend deleted_nets $net_name
      odb::dbNet_destroy $net
    }
  }
  set touched_nets [lmap net_name $touched_nets {expr {$net_name in $deleted_nets ? [continue] : $net_name}}]
  puts "eco1: [llength $new_cells] cells added, [llength $touched_nets] nets touched, [llength $deleted_nets] nets deleted"

  # Put each new cell at the centre of its placed drivers and loads
  # Only the driver of an input net and the loads of the output net count, since
  # a reused net can reach across the block. Cells whose nets reach only other
  # new cells take their place in a later pass.
  set unplaced $new_cells
  for {set pass 0} {$pass < 6 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach name $unplaced {
      set inst [$block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ![$other_inst isPlaced]} {
            continue
          }
          if {[$iterm isOutputSignal] == [$other isOutputSignal]} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} {
        lappend waiting $name
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
  }
  if {[llength $unplaced]} {
    error "eco1: no placed neighbour for [join $unplaced {, }]"
  }

  # Buffer each release net that gained new loads, beside its driver
  # A reused net can run across the block to the new cells, and its release
  # driver is held. A buf_4 beside the driver then takes the new loads, so the
  # release net gains one pin and almost no wire. With buffers only on nets
  # whose new loads lay 100 um or more away, a release inverter still drove
  # 0.82 ns of slew into a nearer new load.
  set isolated 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match eco1_* [$net getName]]} {
      continue
    }
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match eco1_* [[$iterm getInst] getName]]} {
        lappend new_loads $iterm
      }
    }
    if {$driver eq "" || ![llength $new_loads]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [lmap iterm $new_loads {get_pins [$iterm getName /]}] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco1_isolate_$isolated -net_name eco1_isolated_$isolated
    incr isolated
  }

  # Note the buffers and their nets by name, since insert_buffer appends a number to each
  foreach inst [$block getInsts] {
    if {[string match eco1_isolate_* [$inst getName]]} {
      lappend new_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend touched_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "eco1: $isolated release nets buffered beside their drivers"

  # Legalise the new cells only
  # Every release cell is locked, so only new cells move, and its status is restored afterwards.
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement 60
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
    }
  }
  check_placement -verbose -report_file_name $report_dir/check_placement_eco.rpt

  # Report the cells added, removed and moved
  set channel [open $report_dir/new_cells.txt w]
  foreach name $new_cells {
    set inst [$block findInst $name]
    puts $channel [format "%-14s %-28s %8.2f %8.2f" $name [[$inst getMaster] getName] \
      {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
  }
  close $channel
  set channel [open $report_dir/removed_cells.txt w]
  foreach cell $removed_cells {
    lassign $cell name master x y
    puts $channel [format "%-14s %-28s %8.2f %8.2f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  close $channel
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
      puts "eco1: release cell $name moved"
      incr moved
    }
  }
  puts "eco1: cells added [llength $new_cells], removed [llength $removed_cells], moved $moved"

  # Free the touched nets' wires and route them again
  foreach net_name $touched_nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco1.rpt
  write_db $out_dir/$design_name.placed.odb
  set channel [open $report_dir/touched_nets.txt w]
  puts $channel [join $touched_nets "\n"]
  close $channel
  puts "eco1: nets rerouted [llength $touched_nets]"

  # Route in a session of its own from the saved database
  # In the editing session the fill step stopped on a Tcl error after a clean
  # detailed route, and a new session from the saved database routed and
  # filled cleanly, so the edits always end here.
  close [open $pins_file w]
  exit 3
}

# Route in detail
# Exit code 3 asks make for another session.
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
  puts "eco1: detailed routing stopped on pins without access; routing again in a new session"
  exit 3
}
file delete $pins_file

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
puts "eco1: detailed route violations: $violations"
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
