{
  "top": "vsu_top",
  "files": [
    "rtl/vsu_pkg.sv",
    "rtl/vsu_clock_gate.sv",
    "rtl/vsu_vertex_hash.sv",
    "rtl/vsu_input_fifo.sv",
    "rtl/vsu_probe_window.sv",
    "rtl/vsu_table_bank.sv",
    "rtl/vsu_vertex_table.sv",
    "rtl/vsu_allocator.sv",
    "rtl/vsu_probe_side.sv",
    "rtl/vsu_triangle_buffer.sv",
    "rtl/vsu_vertex_buffer.sv",
    "rtl/vsu_batch_writer.sv",
    "rtl/vsu_partition.sv",
    "rtl/vsu_sync.sv",
    "rtl/vsu_reset_sync.sv",
    "rtl/vsu_bin_mask.sv",
    "rtl/vsu_input_stage.sv",
    "rtl/vsu_issue.sv",
    "rtl/vsu_merger.sv",
    "rtl/vsu_output_fifo.sv",
    "rtl/vsu_registers.sv",
    "rtl/vsu_apb_slave.sv",
    "rtl/vsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsu_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/vsu_model.sv",
      "tb/vsu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_cut",
      "+test=registers",
      "+test=random",
      "+test=limits",
      "+test=backpressure",
      "+test=end_of_draw",
      "+test=sharing",
      "+test=inserts",
      "+test=power_up +table_fill=5EED00CB"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vsu_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    },
    {
      "name": "vsu_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/vsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
