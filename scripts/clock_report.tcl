# Clock skew and insertion delay per domain

source flow/config.tcl
set database_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final/$design_name.odb"}]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set sink_file [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : ""}]

# Targets
set skew_limit 0.6
set insertion_limit {core_clk 3.5 rx_clk 4.0 host_clk 4.0 ring_clk 4.0}

# Read the database and both corners
if {![file exists $database_file]} {
  puts "Error: $database_file does not exist"
  exit 1
}
puts "Reading $database_file"
read_db $database_file
source flow/corners.tcl
set_flow_parasitics
set ::clock_tree_built 1
read_flow_sdc

# Annotate parasitics: extracted ones if given, else estimated from placement
if {$spef_dir ne ""} {
  foreach corner [list $corner_slow $corner_fast] {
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
set arrivals {}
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

if {$failures > 0} {
  puts "clock_report: $failures of 8 domain and corner figures miss their targets"
  exit 1
}
puts "clock_report: every domain meets its skew and insertion targets"
exit 0
