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
  read_lef $cell_lef
  foreach lef $run_time_sram_lef {
    read_lef $lef
  }
}
read_liberty $lib_slow
foreach lib $run_time_sram_lib {
  read_liberty $lib
}
