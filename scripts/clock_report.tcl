# Clock skew and insertion delay per domain

source flow/config.tcl
set database_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final/$design_name.odb"}]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set sink_file [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : ""}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set typical [expr {[info exists ::env(CLOCK_TYPICAL)] ? $::env(CLOCK_TYPICAL) : 0}]
if {$mode ni {func shift}} {
  puts "Error: CLOCK_MODE is $mode, not func or shift"
  exit 1
}
if {$typical ni {0 1}} {
  puts "Error: CLOCK_TYPICAL is $typical, not 0 or 1"
  exit 1
}

# Targets
set skew_limit 0.6
set insertion_limit {core_clk 3.5 rx_clk 4.0 host_clk 4.0 ring_clk 4.0}

# Read the database and the corners
if {![file exists $database_file]} {
  puts "Error: $database_file does not exist"
  exit 1
}
puts "Reading $database_file"
read_db $database_file
if {$typical} {
  # Define the typical corner here, because the back-end stages load only ss and ff.
  # The SRAMs' own typical view is read at every corner; its pin slew limits,
  # which the flow's copies leave out, change no arrival.
  set corner_slow ss_100C_1v60
  set corner_typical tt_025C_1v80
  set corner_fast ff_n40C_1v95
  set corners [list $corner_slow $corner_typical $corner_fast]
  define_corners {*}$corners
  foreach corner $corners lib [list $lib_slow $lib_typical $lib_fast] {
    read_liberty -corner $corner $lib
    foreach sram $sram_lib {
      read_liberty -corner $corner $sram
    }
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layer $signal_rc_layer
  set_wire_rc -clock -layer $clock_rc_layer
} else {
  source flow/corners.tcl
  set corners [list $corner_slow $corner_fast]
  set_flow_parasitics
}
puts "Corners: $corners"

# Read the mode's constraints
if {$mode eq "shift"} {
  set sdc_file constraints/shift.sdc
}
if {![file exists $sdc_file]} {
  puts "Error: $sdc_file does not exist"
  exit 1
}
puts "Mode $mode from $sdc_file"
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $sdc_file]
puts $messages
if {[regexp {STA-\d+} $messages]} {
  puts "Error: $sdc_file names objects that do not exist"
  exit 1
}

# Annotate parasitics: extracted ones if given, else estimated from placement
if {$spef_dir ne ""} {
  foreach corner $corners {
    set spef_file $spef_dir/$corner.spef
    if {![file exists $spef_file]} {
      puts "Error: $spef_file does not exist"
      exit 1
    }
    read_spef -corner $corner $spef_file
  }
  puts "Parasitics from $spef_dir"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}
sta::worst_slack_cmd max

# Collect the sinks of every tree
# A sink is a flop or latch clock pin, or an SRAM clock pin. Clock gates pass
# the clock on and are not counted.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *dlclkp* $cell_name]} {
    lappend sinks $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sinks [get_pins [$iterm getName /]]
      }
    }
  }
}
set sinks [lsort -unique $sinks]
puts "Sinks: [llength $sinks]"

# Find the latest and earliest arrival of each clock's rising edge at each sink and corner
# In shift mode scan_clk drives all four trees, so a sink's domain is the clock
# pin at the root of its tree rather than the clock's name.
set domain_pins {core_clk rx_clk host_clk ring_clk}
set arrivals {}
set roots {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        if {$mode eq "shift"} {
          if {![dict exists $roots $pin]} {
            dict set roots $pin [get_full_name [lindex [$path pins] end]]
          }
          set clock [dict get $roots $pin]
          if {$clock ni $domain_pins} {
            puts "Error: [get_full_name $pin] is clocked from $clock, not from a clock pin"
            exit 1
          }
        }
        set key [list $clock $corner $side [get_full_name $pin]]
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $arrivals $key] || ($side eq "max" && $time > [dict get $arrivals $key]) \
          || ($side eq "min" && $time < [dict get $arrivals $key])} {
          dict set arrivals $key $time
        }
      }
      $paths finish
    }
  }
}

# Write each sink's arrival for inspection
if {$sink_file ne ""} {
  set channel [open $sink_file w]
  dict for {key time} $arrivals {
    puts $channel [format "%s %.4f" $key $time]
  }
  close $channel
}

# Count the sinks that no domain's clock reaches
set missing 0
set reached {}
dict for {key time} $arrivals {
  if {[lindex $key 0] in $domain_pins} {
    dict set reached [lindex $key 3] 1
  }
}
if {[dict size $reached] != [llength $sinks]} {
  puts "clock_report: [expr {[llength $sinks] - [dict size $reached]}] of [llength $sinks] sinks have no arrival in any domain"
  incr missing
}

# Measure every domain at every corner
# The mean is taken midway between each sink's early and late arrival.
foreach clock $domain_pins {
  foreach corner $corners {
    set late {}
    set early {}
    dict for {key time} $arrivals {
      lassign $key key_clock key_corner side
      if {$key_clock ne $clock || $key_corner ne $corner} {
        continue
      }
      if {$side eq "max"} {
        lappend late $time
      } else {
        lappend early $time
      }
    }
    if {[llength $late] == 0 || [llength $late] != [llength $early]} {
      puts [format "FIGURE %-5s %-9s %-13s missing: %d late and %d early arrivals" $mode $clock $corner \
        [llength $late] [llength $early]]
      incr missing
      continue
    }
    set skew [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late], \
      [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]
    puts [format "FIGURE %-5s %-9s %-13s sinks %5d  skew %6.3f ns  insertion %6.3f ns  earliest %6.3f ns  mean %6.3f ns" \
      $mode $clock $corner [llength $late] $skew [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $mean]
  }
}

# Stop here in shift mode, which has no targets of its own
if {$mode eq "shift"} {
  if {$missing > 0} {
    puts "clock_report: $missing shift measurements failed"
    exit 1
  }
  puts "clock_report: every shift figure measured"
  exit 0
}

# Compare each domain with its targets
# Skew is the spread of the late arrivals, and of the early arrivals, over a
# domain's sinks at one corner; the larger is judged. Insertion is the latest
# late arrival.
set failures 0
foreach clock [dict keys $insertion_limit] {
  foreach corner [list $corner_slow $corner_fast] {
    set late {}
    set early {}
    dict for {key time} $arrivals {
      lassign $key key_clock key_corner side
      if {$key_clock ne $clock || $key_corner ne $corner} {
        continue
      }
      if {$side eq "max"} {
        lappend late $time
      } else {
        lappend early $time
      }
    }
    if {[llength $late] == 0 || [llength $early] == 0} {
      puts [format "FAIL %-9s %-13s no propagated arrival at any sink" $clock $corner]
      incr failures
      continue
    }
    set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set skew [expr {max($late_spread, $early_spread)}]
    set insertion [tcl::mathfunc::max {*}$late]
    set limit [dict get $insertion_limit $clock]
    set passed [expr {$skew <= $skew_limit && $insertion <= $limit}]
    if {!$passed} {
      incr failures
    }
    puts [format "%s %-9s %-13s sinks %5d  skew %6.3f ns (limit %.1f)  insertion %6.3f ns (limit %.1f)  earliest %6.3f ns" \
      [expr {$passed ? "PASS" : "FAIL"}] $clock $corner [llength $late] $skew $skew_limit $insertion $limit \
      [tcl::mathfunc::min {*}$early]]
  }
}

if {$missing > 0} {
  puts "clock_report: $missing measurements failed"
}
if {$failures > 0} {
  puts "clock_report: $failures of 8 domain and corner figures miss their targets"
  exit 1
}
if {$missing > 0} {
  exit 1
}
puts "clock_report: every domain meets its skew and insertion targets"
exit 0
