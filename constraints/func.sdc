# fec_decoder functional mode

# Create the four functional clocks
create_clock -name core_clk -period 12.66 [get_ports core_clk]
create_clock -name rx_clk -period 32.0 [get_ports rx_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set setup uncertainty to 3% of each period
set_clock_uncertainty -setup 0.38 [get_clocks core_clk]
set_clock_uncertainty -setup 0.96 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.60 [get_clocks host_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan test off in functional operation. The scan muxes then select
# functional data, every reset passes its synchroniser and the SRAMs can be selected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# West: demodulator on rx_clk
set rx_inputs [get_ports {rx_data* rx_valid rx_erasure}]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 13.0 $rx_inputs
set_input_delay {*}$outside -min 1.0 $rx_inputs
# The demodulator launches its data with the clock that it forwards, so the data
# also changes 1 ns after the edge at the rx_clk pin, ahead of the tree's delay.
# Hold is therefore checked from the pin as well, and met with delay on the
# inputs. The pin entries use the mean-arrival entries' clock and edge, so the
# timer keeps only the pin entries, and the hand-off constraints carry only
# their 1 ns and 18 ns. The 18 ns maximum is the 13 ns budget plus the rx_clk
# tree's 4 ns insertion limit and 1 ns of margin, so setup is checked against
# a later arrival than the budget allows.
set_input_delay -clock rx_clk -min 1.0 -add_delay $rx_inputs
set_input_delay -clock rx_clk -max 18.0 -add_delay $rx_inputs

# East: AXI4-Stream on host_clk
set axis_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set outside [at_mean_arrival host_clk]
set_input_delay {*}$outside -max 10.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 9.0 $axis_outputs
set_output_delay {*}$outside -min 0.0 $axis_outputs

# North: register ring on ring_clk
set ring_inputs [get_ports {ring_in_data* ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data* ring_out_strobe}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 50.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 50.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# South: clock stop handshake on core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5.0 [get_ports core_stop_req]
set_input_delay {*}$outside -min 0.0 [get_ports core_stop_req]
set_output_delay {*}$outside -max 5.0 [get_ports core_stop_ack]
set_output_delay {*}$outside -min 0.0 [get_ports core_stop_ack]

# South: scan ports
# Once the chains are stitched, scan_in feeds the first flop of each chain and
# a core_clk flop drives each scan_out. Neither carries a function in this
# mode, so they get no budget here, only the bound of an asynchronous pin,
# and their budgets are timed in shift mode. A zero delay against core_clk
# gives the bound a start and an end, else the first flop of each chain is an
# unconstrained endpoint.
set scan_flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]
if {[llength $scan_flops]} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside 0.0 [get_ports scan_out*]
    set_max_delay -ignore_clock_latency 12.66 -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 12.66 -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Scan lockup latches
# A chain passes from one clock tree to the next through a dlxtn lockup latch,
# the only latch in the design. The timer checks the scan data input of every
# flop whatever scan_en holds, so each path through a latch is a crossing
# between unrelated clocks in this mode, possibly between two clocks other
# than core_clk. It keeps one core_clk period as its bound and loses its hold
# check, and is timed in full in shift mode.
set lockup_latches [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlxtn*" *]
if {[llength $lockup_latches]} {
    set lockup_outputs [get_pins -of_objects $lockup_latches -filter "lib_pin_name == Q"]
    set_max_delay -ignore_clock_latency 12.66 -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}

# Asynchronous resets
# Each reset asserts asynchronously and reaches only the two flops of its
# reset_sync here, so it needs a bound rather than a budget. It is kept within
# one core_clk period of those flops, and the hold check against a clock that
# the reset does not follow is dropped.
set reset_inputs [get_ports {rx_rst_n core_rst_n host_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 12.66 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ingress FIFO between rx_clk and core_clk
# The write Gray pointer, the connection handshake and the FIFO words cross
# here. Every such path is bounded to one core_clk period, measured flop to
# flop, so that Gray bits arrive within one destination cycle of each other and
# a word is settled before its pointer is seen. Hold has no meaning between
# unrelated clocks and is dropped.
set_max_delay -ignore_clock_latency 12.66 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 12.66 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Output FIFO between core_clk and host_clk
# The same bound holds the output FIFO's Gray pointers, handshake and words,
# which the host side reads through the synchronised write pointer. Hold is
# dropped between the unrelated clocks.
set_max_delay -ignore_clock_latency 12.66 -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay -ignore_clock_latency 12.66 -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Register ring request between ring_clk and core_clk
# The request and acknowledge levels cross through synchronisers, and the
# request bank and read data are held steady until the synchronised level
# qualifies them. One core_clk period bounds every such path, and hold is
# dropped between the unrelated clocks.
set_max_delay -ignore_clock_latency 12.66 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 12.66 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
