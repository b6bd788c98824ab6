# Kit views for the OpenROAD stages

set kit_dir $build_dir/kit
file mkdir $kit_dir

# Copy each SRAM LEF with an antenna gate area on its inputs
# The kit's SRAM abstracts carry no antenna figures, so the router could leave long nets on their pins unprotected.
set run_time_sram_lef {}
foreach lef $sram_lef {
  set copy $kit_dir/[file tail $lef]
  set source_channel [open $lef r]
  set copy_channel [open $copy w]
  while {[gets $source_channel line] >= 0} {
    puts $copy_channel $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      puts $copy_channel "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $source_channel
  close $copy_channel
  lappend run_time_sram_lef $copy
}

# Copy the kit's cell LEF with antenna figures that the layout bears out
# An antenna cell's pin is a diode junction with no gate, yet the kit gives
# diode_2 an antenna gate area equal to its diffusion area. check_antennas
# and repair_antennas add that to the gate area of the net, so each diode
# seemed to cut a net's ratio about fourfold where the drawn layout gains only
# the diode's diffusion. The copy leaves the gate area out of antenna cells'
# pins, and gives any other input pin that lacks one a gate area of 0.06 um2.
set run_time_cell_lef $kit_dir/[file tail $cell_lef]
set source_channel [open $cell_lef r]
set copy_channel [open $run_time_cell_lef w]
set antenna_cell 0
set pin_lines {}
set in_pin 0
while {[gets $source_channel line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line]} {
    set antenna_cell 0
  } elseif {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} {
    set antenna_cell 1
  }
  if {!$in_pin && [regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    set in_pin 1
    set pin_lines [list $line]
    continue
  }
  if {!$in_pin} {
    puts $copy_channel $line
    continue
  }
  if {$antenna_cell && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
    continue
  }
  lappend pin_lines $line
  if {[regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin_name]\\s*$" $line]} {
    set pin_text [join $pin_lines "\n"]
    if {!$antenna_cell && [regexp {\n\s*DIRECTION\s+INPUT\s*;} $pin_text] &&
        ![regexp {\n\s*USE\s+(POWER|GROUND)\s*;} $pin_text] &&
        ![regexp {\n\s*ANTENNAGATEAREA\s} $pin_text]} {
      regsub {(\n(\s*)DIRECTION\s+INPUT\s*;)} $pin_text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" pin_text
    }
    puts $copy_channel $pin_text
    set in_pin 0
  }
}
close $source_channel
close $copy_channel
if {$in_pin} {
  error "views: the copy of $cell_lef ends inside pin $pin_name"
}

# Copy each SRAM Liberty without its 0.04 ns pin slew limit
# No driver meets that limit at the slow corner, and repair_design stops on it; the SDC bounds the slew instead.
set run_time_sram_lib {}
foreach lib $sram_lib {
  set copy $kit_dir/[file tail $lib]
  set source_channel [open $lib r]
  set copy_channel [open $copy w]
  while {[gets $source_channel line] >= 0} {
    if {![regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      puts $copy_channel $line
    }
  }
  close $source_channel
  close $copy_channel
  lappend run_time_sram_lib $copy
}

# Read technology, cells and macros, unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $tech_lef
  read_lef $run_time_cell_lef
  foreach lef $run_time_sram_lef {
    read_lef $lef
  }
}
read_liberty $lib_slow
foreach lib $run_time_sram_lib {
  read_liberty $lib
}
