{
  "top": "fec_decoder",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/async_fifo.sv",
    "rtl/ingress.sv",
    "rtl/deinterleaver.sv",
    "rtl/packet_framer.sv",
    "rtl/neighbor_generator.sv",
    "rtl/xor_unit.sv",
    "rtl/peeling_engine.sv",
    "rtl/output_unit.sv",
    "rtl/register_ring.sv",
    "rtl/stop_control.sv",
    "rtl/fec_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.66,
      "target_ns": 12.66
    },
    {
      "port": "rx_clk",
      "period_ns": 32.0,
      "target_ns": 32.0
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_decoder_tb",
    "files": [
      "tb/fec_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_high",
      "+test=erasures",
      "+test=stop_restart",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_ring",
      "+test=resets_together",
      "+test=ring",
      "+test=backpressure",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
