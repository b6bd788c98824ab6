# fec_decoder shift-mode hold repair

source flow/config.tcl
set out_dir $build_dir/cts
set report_dir $out_dir/reports
set_thread_count $thread_count

read_db $out_dir/tree.odb
source flow/corners.tcl
set_flow_parasitics
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# Read the shift SDC alone
# The flow's own SDC holds the block in func, where the reset pins of the
# synchronizers and the scan inputs carry no hold check. In shift the reset
# port reaches those pins directly, so hold and removal are repaired here in
# a session of their own.
set ::clock_tree_built 1
set sdc_file constraints/shift.sdc
read_flow_sdc
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt shift

# Repair hold and removal in shift at both corners
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
detailed_placement -max_displacement $max_displacement
check_placement -verbose -report_file_name $report_dir/check_placement_shift.rpt

# Report shift timing
estimate_parasitics -placement
report_corner_slack $report_dir/slack.rpt shift-repaired
foreach corner [list $corner_slow $corner_fast] {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > $report_dir/hold_shift_$corner.rpt
}

# Save
write_db $out_dir/$design_name.odb
