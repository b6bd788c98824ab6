# fec_decoder scan shift mode

# Create scan_clk on all four clock pins, which the test controller drives together
create_clock -name scan_clk -period 40.0 [get_ports {core_clk rx_clk host_clk ring_clk}]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set setup uncertainty to 3% of the period
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Hold the block in scan shift. test_mode bypasses the reset synchronisers and
# deselects the SRAMs, and scan_en selects scan data and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# Time every other pin against scan_clk
set shift_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 12.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Scan flops
# While scan_en is high every scan flop takes SCD, but the timer still checks
# the functional D input. Those paths cross between the four clock trees with
# no function in this mode, so they are cut, and only the chains are timed.
# The cut is sound because this mode holds scan_en at 1 and the floorplan
# check proves that scan_en reaches the SCE pin of every scan flop and clock
# gate, so no D input can reach a Q while shifting.
set scan_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops]} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
