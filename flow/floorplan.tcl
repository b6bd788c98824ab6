# fec_decoder floorplan

source flow/config.tcl
source flow/views.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir

read_verilog $build_dir/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core for the utilization target, taps included
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
# Taps stand every 2 x tap_distance along a row, staggered by row, so they fill this share of the row area.
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
if {[llength $core_outline] == 2} {
  lassign $core_outline core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
  set core_width [expr {sqrt($core_target * $core_aspect)}]
  set core_height [expr {$core_target / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cell area %.0f um2 (scan flops), macro area %.0f um2" $cell_area $macro_area]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_tracks
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# Find the SRAM groups by master and name
set data_macros {}
set flag_macros {}
set symbol_macros {}
set edge_macros {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getInsts]] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {[string match $macro_data_pattern $name]} {
      lappend data_macros $inst
    } else {
      lappend symbol_macros $inst
    }
  } elseif {$master_name eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
    if {[string match $macro_flag_pattern $name] || [string match $macro_data_pattern $name]} {
      lappend flag_macros $inst
    } else {
      lappend edge_macros $inst
    }
  }
}
foreach {group count pattern} [list data_macros 4 $macro_data_pattern flag_macros 1 $macro_flag_pattern \
                                    symbol_macros 3 $macro_symbol_pattern edge_macros 2 $macro_edge_pattern] {
  set found [llength [set $group]]
  if {$found != $count} {
    error "floorplan: $group has $found SRAMs, $count expected"
  }
  foreach inst [set $group] {
    puts "  $group: [$inst getName]"
    if {![string match $pattern [$inst getName]]} {
      puts "Warning: [$inst getName] does not match $pattern"
    }
  }
}
set data_macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]
set symbol_macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $symbol_macros]
set edge_macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $edge_macros]

# Place one SRAM with its top edge on the track offset and its left edge on a site
proc place_sram {inst x y orient} {
  global core_x0 site_width macro_track_period macro_track_offset dbu
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set top [expr {$y + $height}]
  set top [expr {round(($top - $macro_track_offset) / $macro_track_period) * $macro_track_period + $macro_track_offset}]
  set y [expr {$top - $height}]
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-48s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stack the deinterleaver data SRAMs along the west edge, port 0 facing east
# Mirroring about the y axis turns the port-0 met3 edge east; the south edge keeps din0 and dout0 in the channel below.
# Each channel under a macro gets data_channel, the north edge a narrow strip, and the middle channel the rest.
# Snapping each top edge to the track offset moves a macro by up to half a period, so one period is held back for the strip.
lassign [macro_size [lindex $data_macros 0]] data_width data_height
set middle_channel [expr {$core_height - 4 * $data_height - 3 * $data_channel - $north_strip - $macro_track_period}]
if {$middle_channel < $data_channel} {
  error "floorplan: middle deinterleaver channel of $middle_channel um is under $data_channel um"
}
set data_x [expr {$core_x0 + $west_strip}]
set data_y [expr {$core_y0 + $data_channel}]
set data_rows {}
set index 0
foreach inst $data_macros {
  place_sram $inst $data_x $data_y MY
  lappend data_rows $data_y
  set data_y [expr {$data_y + $data_height + ($index == 1 ? $middle_channel : $data_channel)}]
  incr index
}
puts [format "Deinterleaver channels %.1f um, middle channel %.1f um" $data_channel $middle_channel]

# Put the flag SRAM east of the column, level with the third data SRAM, port 0 facing west
# Level with the middle channel, it closed the channel's mouth and the ingress routes overflowed there.
lassign [macro_size [lindex $flag_macros 0]] flag_width flag_height
set flag_x [expr {$data_x + $data_width + $flag_gap}]
place_sram [lindex $flag_macros 0] $flag_x [lindex $data_rows 2] R0

# Stack the symbol SRAMs near the east edge
lassign [macro_size [lindex $symbol_macros 0]] symbol_width symbol_height
set symbol_gap [expr {($core_height - 3 * $symbol_height) / 4.0}]
if {$symbol_gap < $symbol_channel} {
  error "floorplan: symbol channels of $symbol_gap um are under $symbol_channel um"
}
set symbol_x [expr {$core_x1 - $symbol_channel - $symbol_width}]
set index 0
foreach inst $symbol_macros {
  place_sram $inst $symbol_x [expr {$core_y0 + $symbol_gap + $index * ($symbol_height + $symbol_gap)}] R0
  incr index
}
puts [format "Symbol channels %.1f um" $symbol_gap]

# Put the edge-list SRAMs north and south of the engine, west of the symbol column
lassign [macro_size [lindex $edge_macros 0]] edge_width edge_height
set symbol_west [expr {[[[lindex $symbol_macros 0] getBBox] xMin] / double($dbu)}]
# The channel between them and the symbol column carries the pins of three SRAMs, and at 60 um it overflowed in global routing.
set edge_x [expr {$symbol_west - $edge_channel - $edge_width}]
place_sram [lindex $edge_macros 0] $edge_x [expr {$core_y0 + $symbol_channel}] R0
place_sram [lindex $edge_macros 1] $edge_x [expr {$core_y1 - $symbol_channel - $edge_height}] R0

# Record the macro boxes in um
set macro_boxes {}
foreach inst [concat $data_macros $flag_macros $symbol_macros $edge_macros] {
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep cells out of each SRAM's halo
dict for {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# Keep placed logic out of the channels that carry only SRAM wiring
# The middle deinterleaver channel holds the ingress beside the rx pins, and the lower symbol channel the output unit beside the AXI pins.
proc channel_between {lower upper} {
  global macro_boxes macro_halo
  lassign [dict get $macro_boxes [$lower getName]] x0 y0 x1 y1
  lassign [dict get $macro_boxes [$upper getName]] u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {$y1 + $macro_halo}] [expr {max($x1, $u1)}] [expr {$v0 - $macro_halo}]]
}
foreach {lower upper} [list [lindex $data_macros 0] [lindex $data_macros 1] [lindex $data_macros 2] [lindex $data_macros 3] \
                            [lindex $symbol_macros 1] [lindex $symbol_macros 2]] {
  create_blockage -region [channel_between $lower $upper] -soft
}
set rx_channel [channel_between [lindex $data_macros 1] [lindex $data_macros 2]]
set axi_channel [channel_between [lindex $symbol_macros 0] [lindex $symbol_macros 1]]

# Add taps, cutting rows in the halos
# Every channel and the west strip leave rows wider than 14 um, so no row is left without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin sides by interface
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west_pins [concat rx_clk rx_rst_n rx_valid rx_erasure [bus_bits rx_data 8]]
set east_pins [concat host_clk host_rst_n m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready [bus_bits m_axis_tdata 32]]
set north_pins [concat ring_clk ring_rst_n ring_in_strobe ring_out_strobe [bus_bits ring_in_data 8] [bus_bits ring_out_data 8]]
set south_pins [concat core_clk core_rst_n core_stop_req core_stop_ack test_mode scan_en [bus_bits scan_in 12] [bus_bits scan_out 12]]
set all_sided [concat $west_pins $east_pins $north_pins $south_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $all_sided [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no side"
  }
}

# Constrain each side to its channel or centre span
set die_centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" [lindex $rx_channel 1] [lindex $rx_channel 3]]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" [lindex $axi_channel 1] [lindex $axi_channel 3]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" [expr {$die_centre - 150}] [expr {$die_centre + 150}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" [expr {$die_centre - 200}] [expr {$die_centre + 200}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Build the power grid
source flow/pdn.tcl

# Save
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
report_design_area
