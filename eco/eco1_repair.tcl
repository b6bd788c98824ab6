# fec_decoder ECO 1 repair on the extracted wires

source flow/config.tcl
set out_dir $build_dir/route
set report_dir $out_dir/reports
set_thread_count $thread_count

# Extract the routed change at both corners, each in a session of its own
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set ::env(EXTRACT_DB) $out_dir/$design_name.odb
foreach {corner rules} [list ss_100C_1v60 max ff_n40C_1v95 min] {
  set ::env(EXTRACT_CORNER) $corner
  set ::env(EXTRACT_RULES) $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  puts [exec $openroad -no_init -no_splash -threads $thread_count -exit flow/extract.tcl 2>@1]
}

# Read the routed change and its parasitics
read_db $out_dir/$design_name.odb
source flow/corners.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set_flow_parasitics
set ::clock_tree_built 1
read_flow_sdc
foreach corner [list $corner_slow $corner_fast] {
  read_spef -corner $corner $out_dir/$corner.spef
}
report_corner_slack $report_dir/slack.rpt routed
set block [ord::get_db_block]

# Hold every release cell
# Only the new cells may change. Fill is taken out first, since a held fill
# cell cannot be removed.
remove_fillers
set_dont_touch [get_cells -filter "name !~ eco1_*" *]

# Note each cell's master before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
with_scan_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_eco1.rpt}
global_route -start_incremental

# Upsize each new driver whose net is over 0.65 ns of slew at ss, as the repair stage does
# The repair stage's buffer insertion cannot serve here, because every net of
# the change reaches a held release pin.
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size] &&
        [lsearch -exact $dont_use_cells [$master getName]] < 0} {
      dict lappend sizes $family $size
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
set upsize_slew 0.65
for {set round 0} {$round < 5} {incr round} {
  set upsized 0
  foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} {
      continue
    }
    set worst 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set slew [get_property [get_pins [$load getName /]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $upsize_slew ||
        ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
      continue
    }
    set next_size ""
    foreach other [dict get $sizes $family] {
      if {$other > $size && ($next_size eq "" || $other < $next_size)} {
        set next_size $other
      }
    }
    if {$next_size ne ""} {
      $inst swapMaster [[ord::get_db] findMaster ${family}_$next_size]
      incr upsized
    }
  }
  puts "eco1 repair: upsized $upsized new drivers over $upsize_slew ns of slew"
  if {$upsized == 0} {
    break
  }
}

# Put a buf_8 beside each new driver that still cannot drive its routed net, taking all its loads
# A gate of the copied cones can sit between isolation buffers far apart, and
# an and-or gate at its largest size still gave 0.94 ns on its 0.4 mm net.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![string match eco1_cell* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set worst 0
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      set slew [get_property [get_pins [$load getName /]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {$worst <= $upsize_slew || ![llength $loads]} {
      continue
    }
    foreach load $loads {
      unset_dont_touch [get_cells -of_objects [get_pins [$load getName /]]]
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap load $loads {get_pins [$load getName /]}] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco1_drive_$pin_buffers -net_name eco1_driven_$pin_buffers
    puts [format "eco1 repair: buffered %s at %s (%.3f ns, %d loads)" [[$iterm getNet] getName] [$inst getName] $worst [llength $loads]]
    incr pin_buffers
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Size the new cells for setup with the repair stage's margin, and buffer hold only where it is missed
repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 1
}

# List what the repair changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {__fill_} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "eco1 repair: [llength $changed] cells added or resized: [join $changed {, }]"

# Keep the routed database as it is when the repair changed nothing
if {![llength $changed]} {
  exit
}

# Legalise the changed cells only and route their nets again
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getName] ni $changed} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement 60
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getName] ni $changed} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_repair.rpt -verbose 1 -droute_end_iter 16
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
