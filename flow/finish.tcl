# fec_decoder final views

source flow/config.tcl
set out_dir $build_dir/final
set report_dir $out_dir/reports
file mkdir $report_dir
file delete -force $report_dir/slack.rpt
set_thread_count $thread_count

read_db $build_dir/route/$design_name.odb

# Write the database, DEF and netlist
# These go out before extraction, which drops the router's patches from the database.
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$design_name.v

# Stream the GDS with the kit's cell and SRAM layouts merged
set layer_map $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
set cell_gds $pdk_ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds {}
foreach master $sram_masters {
  lappend sram_gds $sram_dir/gds/$master.gds
}
set lefs [list $tech_lef $cell_lef {*}$sram_lef]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/gds.py $out_dir/$design_name.def $layer_map $out_dir/$design_name.gds $design_name \
  {*}$lefs --gds $cell_gds {*}$sram_gds 2>@1]

# Draw the routed metal for the run record
puts [exec $python flow/routed_image.py $out_dir/$design_name.gds $out_dir/$design_name.png 2>@1]

# Extract parasitics at both corners
# Each corner is extracted in a session of its own from the saved database.
# The slow corner takes the kit's maximum extraction rules and the fast corner its minimum ones.
source flow/corners.tcl
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
foreach {corner rules} [list $corner_slow max $corner_fast min] {
  set ::env(EXTRACT_CORNER) $corner
  set ::env(EXTRACT_RULES) $rcx_dir/rules.openrcx.sky130A.$rules.calibre
  puts [exec $openroad -no_init -no_splash -threads $thread_count -exit flow/extract.tcl 2>@1]
}

# Read the parasitics of both corners
set_flow_parasitics
set ::clock_tree_built 1
read_flow_sdc
foreach corner [list $corner_slow $corner_fast] {
  read_spef -corner $corner $out_dir/$corner.spef
}

# Report timing at both corners on the extracted wires
report_corner_slack $report_dir/slack.rpt extracted
foreach corner [list $corner_slow $corner_fast] {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end > $report_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > $report_dir/hold_$corner.rpt
}
with_scan_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt}
tee -file $report_dir/area.rpt {report_design_area}
