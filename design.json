{
  "top": "line_spill_fifo",
  "files": [
    "rtl/lsf_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64_2clk.sv",
    "rtl/reset_group.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/ingress_port.sv",
    "rtl/line_set.sv",
    "rtl/set_switch.sv",
    "rtl/line_sequencer.sv",
    "rtl/egress_port.sv",
    "rtl/line_store.sv",
    "rtl/segment_encoder_coder.sv",
    "rtl/segment_encoder_packer.sv",
    "rtl/segment_encoder.sv",
    "rtl/segment_decoder.sv",
    "rtl/spill_stage.sv",
    "rtl/axi_writer.sv",
    "rtl/spill_index.sv",
    "rtl/axi_reader.sv",
    "rtl/refill_stage.sv",
    "rtl/dram_path.sv",
    "rtl/line_spill_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_isp",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_mem",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_isp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "line_spill_fifo_tb",
    "files": [
      "model/lsf_ref_pkg.sv",
      "tb/axi_memory.sv",
      "tb/line_spill_fifo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=passthrough",
      "+test=workload",
      "+test=uneven",
      "+test=backpressure",
      "+test=escape",
      "+test=short",
      "+test=ring_wrap",
      "+test=axi_error",
      "+test=config",
      "+test=reset_isp",
      "+test=reset_mem",
      "+test=reset_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
