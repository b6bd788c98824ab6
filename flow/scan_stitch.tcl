# fec_decoder scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flop_map]

# Trace a clock pin's net back to its port, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list "undriven:[$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__(s?dlclkp|clkbuf|buf|clkdlybuf|dlygate)} $master_name]} {
      set input [expr {[string match *dlclkp* $master_name] ? "CLK" : "A"}]
    } elseif {[regexp {__(clkinv|inv)} $master_name]} {
      set input A
      set inverted [expr {!$inverted}]
    } else {
      return [list "logic:[$inst getName]" $inverted]
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "scan: clock trace too deep"
}

# Gather scan flops with their domains
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set domain [join [clock_source $clock_net] :]
  dict set domain_of $inst $domain
  lappend flops $inst
}
set domains [lsort -unique [dict values $domain_of]]
foreach domain $domains {
  puts "Scan domain $domain: [llength [lsearch -all -exact [dict values $domain_of] $domain]] flops"
  if {![regexp {^[a-z_]+_clk:0$} $domain]} {
    error "scan: flops clocked from $domain"
  }
}

# Mark synchronizer first stages by name and by what drives D
set first_stage [dict create]
foreach inst $flops {
  set is_first 0
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      set is_first 1
    }
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    foreach iterm [$data_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match *conb* [[$driver getMaster] getName]]} {
        set is_first 1
      } elseif {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
        set is_first 1
      }
    }
    if {[llength [$data_net getBTerms]] > 0} {
      set is_first 1
    }
  }
  dict set first_stage $inst $is_first
}
puts "Synchronizer first stages: [llength [lsearch -all [dict values $first_stage] 1]]"

# Follow each first stage through the flops that only it feeds
# A stage whose output also reaches a lockup latch or the scan-out port fails the crossing check,
# so every stage but the last is stitched directly ahead of its own next stage.
proc next_stage {inst} {
  global domain_of
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return NULL
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $domain_of $next] || [dict get $domain_of $next] ne [dict get $domain_of $inst]} {
    return NULL
  }
  return $next
}
set stages_from [dict create]
set following [dict create]
set has_next [dict create]
foreach inst $flops {
  if {![dict get $first_stage $inst]} {
    continue
  }
  set stages [list $inst]
  set next [next_stage $inst]
  while {$next ne "NULL" && $next ni $stages} {
    dict set has_next [lindex $stages end] 1
    dict set following $next 1
    lappend stages $next
    set next [next_stage $next]
  }
  dict set stages_from $inst $stages
}

# Fail on a named first stage without a second stage
foreach inst $flops {
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]] && ![dict exists $has_next $inst]} {
      error "scan: synchronizer first stage [$inst getName] has no second stage that only it feeds"
    }
  }
}

# Make one unit of each synchronizer and one of every other flop
set units {}
set groups {}
foreach inst $flops {
  if {[dict exists $following $inst]} {
    continue
  }
  if {[dict exists $stages_from $inst] && [llength [dict get $stages_from $inst]] > 1} {
    lappend groups [dict get $stages_from $inst]
  }
  lappend units [expr {[dict exists $stages_from $inst] ? [dict get $stages_from $inst] : [list $inst]}]
}
puts "Synchronizers kept whole: [llength $groups], [llength [concat {*}$groups]] flops"

# Cut the die into strips of equal flop count, one chain each
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc by_x {a b} {
  return [expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}]
}
set scan_domain "$scan_clock:0"
set flop_count [llength $flops]
# A synchronizer that would overrun a strip is held for the next one, so chain lengths differ by one at most.
set strips {}
set strip {}
set held {}
set taken 0
foreach unit [lsort -command by_x $units] {
  set limit [expr {([llength $strips] + 1) * $flop_count / $scan_chain_count}]
  if {[llength $unit] > 1 && $taken + [llength $unit] > $limit} {
    lappend held $unit
    continue
  }
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken == $limit} {
    lappend strips $strip
    set strip $held
    incr taken [llength [concat {*}$held]]
    set held {}
  }
}
if {[llength $strips] != $scan_chain_count || $taken != $flop_count || [llength $strip] > 0} {
  error "scan: $taken of $flop_count flops cut into [llength $strips] strips"
}
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set strip [lindex $strips $chain]

  # Go up the strip's west half and down its east half on core_clk flops, visiting other domains at the top
  set core {}
  set others [dict create]
  foreach unit $strip {
    set domain [dict get $domain_of [lindex $unit 0]]
    if {$domain eq $scan_domain} {
      lappend core $unit
    } else {
      dict lappend others $domain $unit
    }
  }
  if {[llength $core] < 2} {
    error "scan: chain $chain has fewer than two $scan_clock flops"
  }
  set half [expr {[llength $core] / 2}]
  set core [lsort -command by_x $core]
  set going_up [lsort -command by_y [lrange $core 0 [expr {$half - 1}]]]
  set coming_down [lreverse [lsort -command by_y [lrange $core $half end]]]

  # Keep synchronizers off both ends
  foreach end {head tail} {
    set list_name [expr {$end eq "head" ? "going_up" : "coming_down"}]
    set members [set $list_name]
    set end_index [expr {$end eq "head" ? 0 : [llength $members] - 1}]
    set plain [lmap unit $members {expr {[llength $unit] == 1 && ![dict get $first_stage [lindex $unit 0]]}}]
    if {![lindex $plain $end_index]} {
      set candidates [lsearch -all -exact $plain 1]
      if {[llength $candidates] == 0} {
        error "scan: chain $chain has no $scan_clock flop for its $end"
      }
      set swap_index [expr {$end eq "head" ? [lindex $candidates 0] : [lindex $candidates end]}]
      set held [lindex $members $swap_index]
      lset members $swap_index [lindex $members $end_index]
      lset members $end_index $held
      set $list_name $members
    }
  }
  set order [concat {*}$going_up]
  foreach domain [lsort [dict keys $others]] {
    set order [concat $order {*}[lreverse [lsort -command by_y [dict get $others $domain]]]]
  }
  lappend chains [concat $order {*}$coming_down]
}

# Connect the chains, with a lockup latch at each change of domain
# The latch is transparent while the launching clock is low, so the next domain sees the bit half a cycle later.
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_buffer_cell]
set latch_count 0
set report [open $build_dir/scan/chains.txt w]
puts $report "# chain length latches scan_in scan_out, then one element a line: flop or latch, name, clock domain"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  if {$input_term eq "NULL" || $output_term eq "NULL"} {
    error "scan: port scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set input_net [$input_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $input_net
  }
  set lines {}
  set previous_net $input_net
  set previous_inst "NULL"
  set chain_latches 0
  foreach inst $members {
    if {$previous_inst ne "NULL" && [dict get $domain_of $previous_inst] ne [dict get $domain_of $inst]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_latches"]
      lassign [location $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_latches}_q"]
      [$latch findITerm Q] connect $latch_net
      lappend lines "latch [$latch getName] [dict get $domain_of $previous_inst]"
      set previous_net $latch_net
      incr chain_latches
    }
    [$inst findITerm SCD] connect $previous_net
    lappend lines "flop [$inst getName] [dict get $domain_of $inst]"
    set output_net [[$inst findITerm Q] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $output_net
    }
    set previous_net $output_net
    set previous_inst $inst
  }

  # Drive scan_out from the last flop in place of the RTL's tie
  set out_net [$output_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {__(conb|buf)_} [[$driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$driver getName], not a tie"
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [location $previous_inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net

  incr latch_count $chain_latches
  puts $report "chain $chain [llength $members] $chain_latches scan_in\[$chain\] scan_out\[$chain\]"
  foreach line $lines {
    puts $report "  $line"
  }
  puts [format "Chain %2d: %5d flops, %d lockup latches, head %s, tail %s" $chain [llength $members] $chain_latches \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Check that every synchronizer stage but the last feeds only its own next stage
set misses {}
foreach stages $groups {
  foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
    set net [[$stage findITerm Q] getNet]
    if {[[$next findITerm SCD] getNet] ne $net} {
      lappend misses "[$stage getName] is not followed by [$next getName] in its chain"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ([$iterm getInst] ne $next || [[$iterm getMTerm] getName] ni {D SCD})} {
        lappend misses "[$stage getName] feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend misses "[$stage getName] feeds port [$bterm getName]"
    }
  }
}
foreach miss $misses {
  puts "Error: $miss"
}
if {[llength $misses] > 0} {
  error "scan: [llength $misses] faults in the order of synchronizer stages"
}
puts "Synchronizer stages checked: [llength [concat {*}$groups]] flops in [llength $groups] synchronizers feed only their own next stage"

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {![string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    puts "Removing unused tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "Scan chains: $scan_chain_count, flops $flop_count, lockup latches $latch_count"
