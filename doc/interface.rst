fec_decoder interface
=====================

Ports
-----

All inputs are sampled, and all outputs driven, by flops of the clock given in
the table, except the asynchronous resets.

=====================  ===  =====  ========  ===================================
Port                   Dir  Width  Clock     Meaning
=====================  ===  =====  ========  ===================================
``rx_clk``             in   1      clock     demodulator clock, 31.25 MHz
``rx_rst_n``           in   1      async     receive reset, active low
``rx_data``            in   8      rx_clk    byte
``rx_valid``           in   1      rx_clk    ``rx_data`` holds a byte
``rx_erasure``         in   1      rx_clk    the byte lies in a fade
``core_clk``           in   1      clock     core clock, 79 MHz
``core_rst_n``         in   1      async     core reset, active low
``core_stop_req``      in   1      core_clk  clock stop request
``core_stop_ack``      out  1      core_clk  the core is idle and may be stopped
``host_clk``           in   1      clock     host fabric clock, 50 MHz
``host_rst_n``         in   1      async     host reset, active low
``m_axis_tdata``       out  32     host_clk  stream data
``m_axis_tvalid``      out  1      host_clk  stream valid
``m_axis_tlast``       out  1      host_clk  last word of a block
``m_axis_tuser``       out  1      host_clk  the block was cut short
``m_axis_tready``      in   1      host_clk  the host takes the word
``ring_clk``           in   1      clock     register ring clock, 10 MHz
``ring_rst_n``         in   1      async     ring reset, active low
``ring_in_data``       in   8      ring_clk  ring byte in
``ring_in_strobe``     in   1      ring_clk  ``ring_in_data`` holds a byte
``ring_out_data``      out  8      ring_clk  ring byte out
``ring_out_strobe``    out  1      ring_clk  ``ring_out_data`` holds a byte
``test_mode``          in   1      static    scan test, bypasses reset
                                             synchronisers, deselects SRAMs
``scan_en``            in   1      scan_clk  scan shift enable
``scan_in``            in   12     scan_clk  scan chain inputs
``scan_out``           out  12     scan_clk  scan chain outputs
=====================  ===  =====  ========  ===================================

Top parameters: ``SOURCE_SYMBOLS`` (K, 96 to 128) and ``RING_NODE_ID``
(default ``0x5A``).
