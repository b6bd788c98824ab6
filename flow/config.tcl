# fec_decoder flow settings

# Design and build folders
set design_name fec_decoder
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Use the committed SDC, or another named by make for a trial run
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]

# Kit views
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set lib_dir $pdk_ref/sky130_fd_sc_hd/lib
set lib_slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_typical $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set lib_fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site_name unithd

# SRAM macros, typical view only
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set sram_dir $pdk_ref/sky130_sram_macros
set sram_lef {}
set sram_lib {}
foreach master $sram_masters {
  lappend sram_lef $sram_dir/lef/$master.lef
  lappend sram_lib $sram_dir/lib/${master}_TT_1p8V_25C.lib
}

# Cells kept out of every stage (probe, bleeder and power-domain cells of the kit)
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_bleeder_1
  sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__lpflow_clkbufkapwr_16
  sky130_fd_sc_hd__lpflow_clkbufkapwr_2 sky130_fd_sc_hd__lpflow_clkbufkapwr_4
  sky130_fd_sc_hd__lpflow_clkbufkapwr_8
  sky130_fd_sc_hd__lpflow_clkinvkapwr_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_16
  sky130_fd_sc_hd__lpflow_clkinvkapwr_2 sky130_fd_sc_hd__lpflow_clkinvkapwr_4
  sky130_fd_sc_hd__lpflow_clkinvkapwr_8
  sky130_fd_sc_hd__lpflow_decapkapwr_12 sky130_fd_sc_hd__lpflow_decapkapwr_3
  sky130_fd_sc_hd__lpflow_decapkapwr_4 sky130_fd_sc_hd__lpflow_decapkapwr_6
  sky130_fd_sc_hd__lpflow_decapkapwr_8
  sky130_fd_sc_hd__lpflow_inputiso0n_1 sky130_fd_sc_hd__lpflow_inputiso0p_1
  sky130_fd_sc_hd__lpflow_inputiso1n_1 sky130_fd_sc_hd__lpflow_inputiso1p_1
  sky130_fd_sc_hd__lpflow_inputisolatch_1
  sky130_fd_sc_hd__lpflow_isobufsrc_1 sky130_fd_sc_hd__lpflow_isobufsrc_16
  sky130_fd_sc_hd__lpflow_isobufsrc_2 sky130_fd_sc_hd__lpflow_isobufsrc_4
  sky130_fd_sc_hd__lpflow_isobufsrc_8 sky130_fd_sc_hd__lpflow_isobufsrckapwr_16
  sky130_fd_sc_hd__lpflow_lsbuf_lh_hl_isowell_tap_1
  sky130_fd_sc_hd__lpflow_lsbuf_lh_hl_isowell_tap_2
  sky130_fd_sc_hd__lpflow_lsbuf_lh_hl_isowell_tap_4
  sky130_fd_sc_hd__lpflow_lsbuf_lh_isowell_4
  sky130_fd_sc_hd__lpflow_lsbuf_lh_isowell_tap_1
  sky130_fd_sc_hd__lpflow_lsbuf_lh_isowell_tap_2
  sky130_fd_sc_hd__lpflow_lsbuf_lh_isowell_tap_4
}

# Synthesis
set clock_period_ns 12.66
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set abc_driver_cell sky130_fd_sc_hd__buf_1
set abc_load_ff 5
# Map for delay with resizing and buffering in ABC; the kit's adder cells are left out because a full adder takes 1.2 ns at ss.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set buffer_pattern {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}

# Floorplan outline
# An empty core_outline sizes the core from the synthesized area; give {width height} in um to fix it.
# Frozen at RTL freeze: 48% of the frozen netlist's cells (as scan flops), taps and macros, at 1.6:1.
set core_outline {3299.12 2061.76}
set core_utilization 0.48
set core_aspect 1.6
set core_margin 10.0

# Floorplan macro channels
# The west strip keeps port-1 ties of the deinterleaver SRAMs off the core edge and wide enough for taps.
set west_strip 25.0
set north_strip 15.0
set data_channel 60.0
set symbol_channel 60.0
set macro_halo 5.0
set flag_gap 60.0
set edge_channel 140.0
# Put each SRAM's top edge 0.8 um above a multiple of 6.9 um, where its met3 pins meet the router's tracks.
set macro_track_period 6.9
set macro_track_offset 0.8

# Macro groups, found by master and by name fragment
set macro_data_pattern *deinterleaver*
set macro_flag_pattern *flag*
set macro_symbol_pattern *symbol*
set macro_edge_pattern *edge*

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Routing layers
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3

# Scan insertion
set scan_chain_count 12
set scan_clock core_clk
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_buffer_cell sky130_fd_sc_hd__buf_2
set scan_flop_map {
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}
# A chain never ends on the first stage of a synchronizer; such flops are found by these names and by tracing their D input.
set sync_first_stage_patterns {*stage_1* *sync*_reg[0]* *meta*}

# Placement
set place_density 0.40
set conb_padding 1
set cell_padding 2
set max_displacement 500
set port_buffer_cell sky130_fd_sc_hd__buf_4

# Placement parasitics, from the kit's max calibre extraction rules (kohm and pF per um, at twice the minimum spacing)
set layer_rc {
  li1  4.549e-02 1.223e-04
  met1 8.323e-04 1.910e-04
  met2 8.323e-04 1.959e-04
  met3 1.161e-04 1.859e-04
  met4 1.161e-04 1.885e-04
  met5 1.208e-05 1.899e-04
}
# Via resistance per cut in kohm, from the technology LEF
set via_rc {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}
set signal_rc_layer met2
set clock_rc_layer met3

# Timing derates
set ocv_derate 0.05
set sram_derate 0.10
