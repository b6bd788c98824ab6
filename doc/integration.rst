Integration notes
=================

fec_decoder is a hard block of the modem ASIC with four functional clock
domains, ten SRAM macros of the kit and full scan. You place it as one macro
with its demodulator port on the west edge, its AXI4-Stream port on the east
edge, the register ring on the north edge and core_clk, the stop handshake and
the test pins on the south edge. Its functions and ports are given in the
specification and the interface description, and its floorplan and budgets in
the physical plan.

Views
-----

The repository's make flow builds every view from a clean checkout.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        the routed layout, SRAMs included
LEF        the abstract: outline, pins with layer and position, obstructions
Liberty    timing models at ss_100C_1v60 and ff_n40C_1v95, one for each
           corner
netlist    the scan-stitched gate-level Verilog
SPEF       the extracted parasitics, max RC for ss and min RC for ff
SDC        one file each for the func and shift modes
=========  ==================================================================

The SRAMs have only a typical timing view, derated by 10% at both corners, so
the timing of paths through them in the Liberty views is an estimate.

Pins
----

=====================  ============================================  ======
Edge                   Ports                                         Count
=====================  ============================================  ======
west, middle           rx_clk, rx_rst_n, rx_data[7:0], rx_valid,     12
                       rx_erasure
east, between symbol   host_clk, host_rst_n, m_axis_tdata[31:0],     38
SRAMs                  m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                       m_axis_tready
north, centre          ring_clk, ring_rst_n, ring_in_data[7:0],      20
                       ring_in_strobe, ring_out_data[7:0],
                       ring_out_strobe
south, centre          core_clk, core_rst_n, core_stop_req,          30
                       core_stop_ack, test_mode, scan_en,
                       scan_in[11:0], scan_out[11:0]
west and east          power and ground, ends of the met5 straps
=====================  ============================================  ======

The LEF gives each pin's layer and position. Signals and the power grid use
met1 to met5 inside the block, so you route nothing over it.

Clocks and port timing
----------------------

===========  ========  ===========================  =========================
Clock        Period    Source                       Stops
===========  ========  ===========================  =========================
rx_clk       32.0 ns   demodulator                  on loss of lock
core_clk     12.66 ns  chip clock controller        on an idle request
host_clk     20.0 ns   host fabric                  never
ring_clk     100.0 ns  register ring                never
===========  ========  ===========================  =========================

The four clocks are mutually asynchronous. The block was closed with each
clock pin driven by a sky130_fd_sc_hd__clkbuf_8, every other input by a
sky130_fd_sc_hd__buf_4, and 20 fF on every output. If your drivers are weaker
or your loads larger, the block's timing does not cover them.

==================  ========  ========================  =====================
Ports               Clock     Budget outside the block  Minimum
==================  ========  ========================  =====================
rx_data, rx_valid,  rx_clk    13 ns input delay         1 ns input delay
rx_erasure
m_axis outputs      host_clk  9 ns output delay         0 ns
m_axis_tready       host_clk  10 ns input delay         0 ns
ring_in_*           ring_clk  50 ns input delay         0 ns
ring_out_*          ring_clk  50 ns output delay        0 ns
core_stop_req       core_clk  5 ns input delay          0 ns
core_stop_ack       core_clk  5 ns output delay         0 ns
==================  ========  ========================  =====================

Budgets count from the mean arrival of the clock at the block's port
registers, which includes the block's own insertion delay (up to 3.5 ns on
core_clk and 4.0 ns on the others). The Liberty arcs already contain it.

Resets
------

Each domain has an active-low reset that may be asserted at any time without
its clock and is released through a synchronizer inside the block. You hold
each reset low for at least 4 cycles of its own clock, with that clock
running. No other clock needs to run, because the crossings reconnect by
handshake.

==========  ============================================================
Reset       After release
==========  ============================================================
rx_rst_n    The first byte may come on the 4th rising edge of rx_clk or
            later. Bytes before the crossing reconnects are dropped.
core_rst_n  Bytes, ring requests and stop requests are accepted within 64
            core cycles.
host_rst_n  The next decoded block is presented within 64 host cycles of
            the reconnection.
ring_rst_n  Bytes are forwarded from the 3rd rising edge of ring_clk, and
            requests are accepted within 64 ring cycles.
==========  ============================================================

The demodulator resets the receive domain at every relock. After rx_rst_n
rises it must hold rx_valid low for at least 4 rising edges of rx_clk, and the
first byte it then sends must be at stream position 0, which is a byte of
branch 0 and a multiple of 160 bytes from the start of the transmitter's
interleaved stream. The other domains keep running through a relock.

Stopping core_clk
-----------------

core_stop_req and core_stop_ack are synchronous to core_clk.

1. Raise core_stop_req and hold it high until core_stop_ack is high.
2. core_stop_ack rises within 64 core cycles, once no SRAM access or crossing
   handshake is in flight.
3. Stop core_clk only while core_stop_ack is high.
4. Restart core_clk, then lower core_stop_req. core_stop_ack falls within 4
   core cycles, and work resumes where it stopped.

While core_clk is stopped the ingress FIFO fills within 16 bytes, so a stop
longer than about 0.5 us ends in a restart that loses one interleaver span
(about 397 packets) to the code. A ring request made during a stop waits in
the crossing, and later frames return busy. An rx_clk stop without a reset is a pause.

Scan
----

======================  =====================================================
Pin                     Use
======================  =====================================================
test_mode               high for the whole test, low in functional mode. It
                        bypasses the reset synchronizers and deselects the
                        SRAMs.
scan_en                 high to shift, low to capture. It is also the test
                        enable of every clock gate.
scan_in[11:0]           chain inputs, 12 ns budget against scan_clk
scan_out[11:0]          chain outputs, 12 ns budget against scan_clk
rx_clk, core_clk,       all four driven from the one 25 MHz scan_clk (40 ns)
host_clk, ring_clk      in shift
======================  =====================================================

The block has no clock multiplexer, so your clock controller switches the four
clock pins to scan_clk. Each chain begins and ends on core_clk flops and
crosses domains through lockup latches, so the chains tolerate the difference
in insertion between the four trees. With test_mode high the reset pins reach
the flops directly, so hold the four resets high while you shift. In
functional mode, hold test_mode and scan_en low. scan_out carries no function
then.

Only shift is a timed test mode. Capture runs the functional paths at the
40 ns scan_clk period, but paths through a domain crossing have no hold check
in any mode, so your test program must mask captures across a crossing.

Power
-----

The block's supply pins are the ends of its met5 straps on the west and east
edges. Connect your grid to them along both edges, because the block's static
drop was computed with the grid fed there only.

The block's own static drop is held to 3% of the supply on each rail, with
6 mW counted for each SRAM. That 3% is the block's share of the chip's drop
budget. Drops add through the hierarchy, so your grid must bring the supply to
the strap ends within the rest of the chip's budget.

Status
------

The block is not signed off yet.
