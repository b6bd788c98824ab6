# fec_decoder synthesis

yosys -import
source flow/config.tcl
set out_dir $build_dir/synth
file mkdir $out_dir
set rtl_files $::env(RTL_FILES)

# Read kit cells and SRAMs as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $lib_slow
foreach lib $sram_lib {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Elaborate the RTL
read_slang --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# Run coarse and fine synthesis flat, without ABC
synth -top $design_name -flatten -noabc
chformal -remove
delete t:\$print

# Name each flop after the register bit it drives
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*
opt -purge

# Map flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt

# Map logic for delay at the slow corner
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $lib_slow {*}$dont_use_args -constr $constraint_file -D [expr {round($clock_period_ns * 1000)}]

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Check and report
tee -o $out_dir/check.rpt check -assert -mapped
set stat_args [list -liberty $lib_slow]
foreach lib $sram_lib {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/area.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v

# Count cells with and without buffers
set stat_channel [open $out_dir/area.rpt r]
set total_cells 0
set buffer_cells 0
set area 0.0
while {[gets $stat_channel line] >= 0} {
  if {[regexp {^\s+(\d+)\s+\S+\s+(sky130_fd_sc_hd__\S+)$} $line -> count cell]} {
    incr total_cells $count
    foreach pattern $buffer_pattern {
      if {[string match $pattern $cell]} {
        incr buffer_cells $count
      }
    }
  }
  regexp {Chip area for module '\\[^']+': ([\d.]+)} $line -> area
}
close $stat_channel
set summary [format "Cells %d, without buffers %d, buffers %d, chip area %.0f um2 (macros included)" \
  $total_cells [expr {$total_cells - $buffer_cells}] $buffer_cells $area]
set channel [open $out_dir/cells.rpt w]
puts $channel $summary
close $channel
puts $summary
