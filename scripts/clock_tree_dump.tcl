# Write the clock trees' buffer-level wiring for the tree picture
# Each line is "edge CLOCK LEVEL KIND X1 Y1 X2 Y2" in um, from a tree cell's
# output to a tree cell or a register: KIND is "tree" for a buffer or gate
# load and "leaf" for a register or SRAM load. The die outline and macros
# follow as "die" and "macro" lines. The script fails when a clock port has
# no tree cell or no register below it.

source flow/config.tcl
set database_file [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$build_dir/final/$design_name.odb"}]
set out_file [expr {[info exists ::env(TREE_OUT)] ? $::env(TREE_OUT) : "$build_dir/final/clock_tree.txt"}]
if {![file exists $database_file]} {
  puts "Error: $database_file does not exist"
  exit 1
}
read_db $database_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $out_file w]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

set box [$block getDieArea]
puts $channel [format "die %.2f %.2f %.2f %.2f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
  [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}

set counts {}
foreach clock_name {core_clk rx_clk host_clk ring_clk} {
  set bterm [$block findBTerm $clock_name]
  if {$bterm eq "NULL"} {
    puts "Error: no port $clock_name"
    exit 1
  }
  set pin_box [$bterm getBBox]
  set start [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]]
  set frontier [list [list [$bterm getNet] $start 0]]
  set seen {}
  set edges 0
  set leaves 0
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net from level
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lassign $from x1 y1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lassign [centre $inst] x2 y2
        set output ""
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf_|inv_|dlygate|clkdlybuf)} $master]} {
          set output [$inst findITerm X]
          if {$output eq "NULL"} {
            set output [$inst findITerm Y]
          }
        } elseif {[regexp {__s?dlclkp} $master] && [$iterm getMTerm] ne "NULL" &&
                  [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          puts $channel [format "edge %s %d tree %.2f %.2f %.2f %.2f" $clock_name $level $x1 $y1 $x2 $y2]
          lappend next [list [$output getNet] [list $x2 $y2] [expr {$level + 1}]]
          incr edges
        } elseif {$output eq ""} {
          puts $channel [format "edge %s %d leaf %.2f %.2f %.2f %.2f" $clock_name $level $x1 $y1 $x2 $y2]
          incr leaves
        }
      }
    }
    set frontier $next
  }
  puts "$clock_name: $edges tree edges, $leaves leaf loads"
  if {$edges == 0 || $leaves == 0} {
    puts "Error: $clock_name has no tree below its port"
    exit 1
  }
  dict set counts $clock_name $leaves
}
close $channel
puts "Wrote $out_file"
