# Floorplan and scan targets of the placed or final design

set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.tcl"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place/fec_decoder.odb"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan/chains.txt"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/floorplan/fec_decoder.odb"}]

# Targets
set target_utilization 0.48
# The outline is sized for 48% from the synthesized cells as scan flops, with taps estimated to 0.1 point.
# Port buffers, slew repair and timing-driven sizing then add up to about 3 points before the placed check.
# A routed database also holds the clock trees, hold buffers and later repairs, so it gets 2 points more.
# The parking change after the freeze kept the frozen outline and added 3,153 cells (about 0.25 point
# of the core before repair), so the placed band is half a point wider than on the frozen netlist.
set utilization_below 0.01
set utilization_above {placed 0.035 routed 0.05}
set target_aspect 1.6
# Sites and rows round the outline by under one row height.
set aspect_tolerance 0.01
set edge_clearance 15.0
set symbol_clearance 60.0
set chain_count 12
set chain_clock core_clk:0
set expected_orient {data MY flag R0 symbol R0 edge R0}

set failures 0
proc check {name passed detail} {
  global failures
  puts [format "%-4s %-44s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}
proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
  }
  puts "check_floorplan: every check passed"
  exit 0
}

# Read the inputs
foreach file [list $settings_file $database_file $chains_file $floorplan_file] {
  if {![file readable $file]} {
    check "input $file" 0 "missing"
    finish
  }
}
if {[catch {source $settings_file} message]} {
  check "settings $settings_file" 0 "not parsed: $message"
  finish
}
foreach name {min_routing_layer max_routing_layer strap_width macro_halo macro_data_pattern macro_flag_pattern power_net ground_net core_outline core_margin} {
  if {![info exists $name]} {
    check "settings $settings_file" 0 "no $name"
    finish
  }
}
if {[catch {read_db $database_file} message]} {
  check "database $database_file" 0 "not read: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Tell a routed database from a placed one by its signal wires
set stage placed
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set stage routed
    break
  }
}
puts "Checking $database_file ($stage) with $settings_file, $chains_file and $floorplan_file"

# Routing and grid layers
check "signal layers met1 to met5" [expr {$min_routing_layer eq "met1" && $max_routing_layer eq "met5"}] "$min_routing_layer to $max_routing_layer"
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set strap_layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [um [expr {min([$wire getDX], [$wire getDY])}]] >= $strap_width - 0.001} {
          lappend strap_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set strap_layers [lsort -unique $strap_layers]
  check "grid straps of $net_name on met4 and met5" [expr {$strap_layers eq {met4 met5}}] "straps on {$strap_layers}"
}

# Utilization and aspect
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used_area / $core_area}]
set above [dict get $utilization_above $stage]
check [format "utilization 48%% (-1, +%.1f when %s)" [expr {100 * $above}] $stage] \
  [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $above}] \
  [format "%.2f%% of %.0f um2" [expr {100 * $utilization}] $core_area]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_width / $core_height}]
check "aspect 1.6:1, long side west to east" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] [format "%.3f (%.1f x %.1f um)" $aspect $core_width $core_height]

# Outline frozen at RTL freeze
# The floorplan snaps the core inward to whole sites and rows, so the core may be up to one site and one row smaller.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set site [[lindex [$block getRows] 0] getSite]
set frozen 0
if {[llength $core_outline] == 2} {
  lassign $core_outline frozen_width frozen_height
  set die_kept [expr {abs($die_width - $frozen_width - 2 * $core_margin) < 0.001 && abs($die_height - $frozen_height - 2 * $core_margin) < 0.001}]
  set width_kept [expr {$frozen_width - $core_width > -0.001 && $frozen_width - $core_width < [um [$site getWidth]] + 0.001}]
  set height_kept [expr {$frozen_height - $core_height > -0.001 && $frozen_height - $core_height < [um [$site getHeight]] + 0.001}]
  set aspect_kept [expr {abs($frozen_width / $frozen_height - $target_aspect) <= $aspect_tolerance * $target_aspect}]
  set frozen [expr {$die_kept && $width_kept && $height_kept && $aspect_kept}]
}
check "outline frozen in the settings" $frozen \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, frozen core {%s}" $die_width $die_height $core_width $core_height $core_outline]

# Macro groups
set groups {data {} flag {} symbol {} edge {}}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    dict lappend groups [expr {[string match $macro_data_pattern $name] ? "data" : "symbol"}] $inst
  } elseif {$master_name eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
    dict lappend groups [expr {[string match $macro_flag_pattern $name] || [string match $macro_data_pattern $name] ? "flag" : "edge"}] $inst
  }
}
set counts [lmap group {data flag symbol edge} {llength [dict get $groups $group]}]
check "SRAMs: 4 data, 1 flag, 3 symbol, 2 edge" [expr {$counts eq {4 1 3 2}}] "found $counts"

# Macro legality
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set boxes $inst [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set illegal {}
dict for {inst box} $boxes {
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {[[$inst getBBox] xMin] % 5 != 0 || [[$inst getBBox] yMin] % 5 != 0} {
    lappend illegal "[$inst getName] off the 5 nm grid"
  }
  dict for {other other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if {$other ne $inst && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check "macros fixed, inside the core, on grid, apart" [expr {[llength $illegal] == 0}] [join [lrange $illegal 0 3] "; "]

# Macros where the floorplan placed them
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $floorplan_file} message]} {
  check "database $floorplan_file" 0 "not read: $message"
  finish
}
set planned [dict create]
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set planned [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
}
set moved {}
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $planned $name] || [dict get $planned $name] ne "[$inst getLocation] [$inst getOrient]"} {
    lappend moved $name
  }
}
check "macros as the floorplan placed them" [expr {[llength $moved] == 0 && [dict size $planned] == [llength $macros]}] \
  [expr {[llength $moved] ? "moved: [join [lrange $moved 0 3] {; }]" : "[llength $macros] of [dict size $planned] in place"}]

# Orientation, and port 0 of the data SRAMs facing east
set wrong {}
foreach group {data flag symbol edge} {
  foreach inst [dict get $groups $group] {
    if {[$inst getOrient] ne [dict get $expected_orient $group]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
}
check "macro orientations (data MY, others R0)" [expr {[llength $wrong] == 0}] [join $wrong "; "]
set wrong {}
foreach inst [dict get $groups data] {
  lassign [dict get $boxes $inst] x0 y0 x1 y1
  set clock_pin [[$inst findITerm clk0] getBBox]
  if {abs([um [$clock_pin xMax]] - $x1) > 0.01} {
    lappend wrong [$inst getName]
  }
}
check "data SRAM port 0 faces east" [expr {[llength $wrong] == 0}] [join $wrong "; "]

# Pin edges against the core edges
set close {}
set narrow {}
dict for {inst box} $boxes {
  lassign $box x0 y0 x1 y1
  set pin_edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([um [$pin xMin]] - $x0) < 0.01} { lappend pin_edges west }
    if {abs([um [$pin xMax]] - $x1) < 0.01} { lappend pin_edges east }
    if {abs([um [$pin yMin]] - $y0) < 0.01} { lappend pin_edges south }
    if {abs([um [$pin yMax]] - $y1) < 0.01} { lappend pin_edges north }
  }
  foreach edge [lsort -unique $pin_edges] {
    set gap [dict get [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
                                   south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $edge]
    if {$gap < $edge_clearance} {
      lappend close [format "%s %s %.1f um" [$inst getName] $edge $gap]
    }
    if {[lsearch -exact [dict get $groups symbol] $inst] >= 0} {
      set channel $gap
      dict for {other other_box} $boxes {
        lassign $other_box u0 v0 u1 v1
        if {$other eq $inst} {
          continue
        }
        set overlap_y [expr {$y0 < $v1 && $v0 < $y1}]
        set overlap_x [expr {$x0 < $u1 && $u0 < $x1}]
        switch $edge {
          west { if {$overlap_y && $u1 <= $x0} { set channel [expr {min($channel, $x0 - $u1)}] } }
          east { if {$overlap_y && $u0 >= $x1} { set channel [expr {min($channel, $u0 - $x1)}] } }
          south { if {$overlap_x && $v1 <= $y0} { set channel [expr {min($channel, $y0 - $v1)}] } }
          north { if {$overlap_x && $v0 >= $y1} { set channel [expr {min($channel, $v0 - $y1)}] } }
        }
      }
      if {$channel < $symbol_clearance - 0.01} {
        lappend narrow [format "%s %s %.1f um" [$inst getName] $edge $channel]
      }
    }
  }
}
check "no SRAM pin edge within 15 um of the core edge" [expr {[llength $close] == 0}] [join $close "; "]
check "symbol SRAM channels of 60 um on pin edges" [expr {[llength $narrow] == 0}] [join $narrow "; "]

# West strip with rows and taps
set strip_rows 0
set strip_taps 0
set strip_x [tcl::mathfunc::min {*}[lmap inst [dict get $groups data] {lindex [dict get $boxes $inst] 0}]]
foreach row [$block getRows] {
  if {[um [[$row getBBox] xMin]] < $strip_x && [um [[$row getBBox] xMax]] <= $strip_x} {
    incr strip_rows
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [um [[$inst getBBox] xMax]] <= $strip_x} {
    incr strip_taps
  }
}
check "west strip of rows and taps" [expr {$strip_x - $core_x0 >= $edge_clearance && $strip_rows > 0 && $strip_taps > 0}] \
  [format "%.1f um, %d rows, %d taps" [expr {$strip_x - $core_x0}] $strip_rows $strip_taps]

# Keep-outs
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    set box [$blockage getBBox]
    lappend hard [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set bare {}
dict for {inst box} $boxes {
  lassign $box x0 y0 x1 y1
  set covered 0
  foreach blockage $hard {
    lassign $blockage u0 v0 u1 v1
    if {$u0 <= $x0 - $macro_halo + 0.01 && $v0 <= $y0 - $macro_halo + 0.01 && $u1 >= $x1 + $macro_halo - 0.01 && $v1 >= $y1 + $macro_halo - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
check "halo blockage around every SRAM" [expr {[llength $bare] == 0}] [expr {[llength $bare] ? [join $bare "; "] : "[llength $hard] hard blockages, halo $macro_halo um"}]
check "soft blockages at channel mouths" [expr {$soft > 0}] "$soft soft blockages"

# Pin sides by interface
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}
set side_patterns {
  west {rx_clk rx_rst_n rx_data* rx_valid rx_erasure}
  east {host_clk host_rst_n m_axis_*}
  north {ring_*}
  south {core_clk core_rst_n core_stop_* test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in [list $power_net $ground_net]} {
    if {[pin_side $bterm] ne {east west}} {
      lappend misplaced "$name on {[pin_side $bterm]}"
    }
    continue
  }
  set expected ""
  dict for {side patterns} $side_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq "" || [pin_side $bterm] ne $expected} {
    lappend misplaced "$name on {[pin_side $bterm]}, wanted {$expected}"
  }
  incr counted
}
check "pin sides by interface" [expr {[llength $misplaced] == 0 && $counted > 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "$counted signal pins, supplies west and east"}]

# Scan chains against the database
# Timing repair can put buffers and delay cells on a scan path, so a trace passes through them.
set buffer_masters {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$}
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]:$inverted"
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *dlclkp* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clkbuf|buf|clkdlybuf|dlygate)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clkinv|inv)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return "logic"
    }
  }
  return "deep"
}
proc reaches {net target} {
  global buffer_masters
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {$iterm eq $target} {
        return 1
      }
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp $buffer_masters [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$bterm eq $target} {
        return 1
      }
    }
  }
  return 0
}

set chain_channel [open $chains_file r]
set chains {}
set current ""
set line_number 0
set unparsed {}
while {[gets $chain_channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\d+) (\d+) (\S+) (\S+)$} $line -> index length latches input output]} {
    set current $index
    dict set chains $index [list $input $output {}]
  } elseif {$current ne "" && [regexp {^\s+(flop|latch) (\S+) (\S+)$} $line -> kind name domain]} {
    set entry [dict get $chains $current]
    lset entry 2 end+1 [list $kind $name $domain]
    dict set chains $current $entry
  } else {
    lappend unparsed $line_number
  }
}
close $chain_channel
check "chain file parsed" [expr {[llength $unparsed] == 0 && [dict size $chains] > 0}] \
  [expr {[llength $unparsed] ? "lines [join [lrange $unparsed 0 5] ,] not parsed" : "[dict size $chains] chains"}]
check "twelve chains" [expr {[dict size $chains] == $chain_count}] "[dict size $chains] chains"

set problems {}
set lengths {}
set flops_in_chains 0
dict for {index entry} $chains {
  lassign $entry input output elements
  set flop_elements [lsearch -all -inline -index 0 $elements flop]
  lappend lengths [llength $flop_elements]
  incr flops_in_chains [llength $flop_elements]
  set previous_net [[$block findBTerm $input] getNet]
  set previous_domain ""
  set previous_name ""
  foreach element $elements {
    lassign $element kind name domain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "chain $index: no instance $name"
      break
    }
    set actual [clock_source [[$inst findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]] getNet]]
    if {$actual ne $domain} {
      lappend problems "chain $index: $name clocked by $actual, listed $domain"
    }
    set input_pin [$inst findITerm [expr {$kind eq "flop" ? "SCD" : "D"}]]
    if {![reaches $previous_net $input_pin]} {
      lappend problems "chain $index: $name not fed by the element before it"
    }
    if {$kind eq "flop" && $previous_domain ne "" && $previous_domain ne $domain} {
      lappend problems "chain $index: $name follows a $previous_domain flop without a lockup latch"
    }
    foreach pattern $sync_first_stage_patterns {
      if {$kind eq "latch" && [string match $pattern $previous_name]} {
        lappend problems "chain $index: synchronizer first stage $previous_name feeds lockup latch $name"
      }
    }
    set previous_domain [expr {$kind eq "flop" ? $domain : ""}]
    set previous_name [$inst getName]
    set previous_net [[$inst findITerm Q] getNet]
  }
  if {![reaches $previous_net [$block findBTerm $output]]} {
    lappend problems "chain $index: $output not driven by the last element"
  }
  foreach {end element} [list head [lindex $flop_elements 0] tail [lindex $flop_elements end]] {
    lassign $element kind name domain
    if {$domain ne $chain_clock} {
      lappend problems "chain $index: $end $name is on $domain"
    }
  }
  set tail [$block findInst [lindex $flop_elements end 1]]
  if {$tail ne "NULL"} {
    foreach pattern $sync_first_stage_patterns {
      if {[string match $pattern [$tail getName]]} {
        lappend problems "chain $index: tail [$tail getName] is a synchronizer first stage"
      }
    }
    foreach iterm [[[$tail findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL" &&
          [clock_source [[[$iterm getInst] findITerm CLK] getNet]] ne $chain_clock} {
        lappend problems "chain $index: tail [$tail getName] samples another domain"
      }
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
check "chain links, ends and lockup latches" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "heads and tails on $chain_clock, lockups at crossings"}]
check "every scan flop in a chain" [expr {$flops_in_chains == $scan_flops && $scan_flops > 0}] "$flops_in_chains of $scan_flops"

# Collect every pin that scan_en reaches through buffers
# The shift constraints cut the functional D input of every scan flop, which is
# only sound while each flop's SCE and each clock gate's SCE follow scan_en.
set enable_pins [dict create]
set frontier [list [[$block findBTerm scan_en] getNet]]
set seen_nets [dict create]
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp $buffer_masters [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm X] getNet]
    } else {
      dict set enable_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set unreached {}
set enable_count 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL"} {
    continue
  }
  incr enable_count
  if {![dict exists $enable_pins "[$inst getName]/SCE"]} {
    lappend unreached [$inst getName]
  }
}
check "scan_en drives every SCE" [expr {$enable_count > 0 && [llength $unreached] == 0}] \
  [expr {[llength $unreached] ? "[llength $unreached] not driven, first [lindex $unreached 0]" : "$enable_count SCE pins"}]

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check "chains balanced within one flop" [expr {$spread <= 1}] "lengths [lsort -integer -unique $lengths]"

finish
