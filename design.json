{
  "top": "vpc_top",
  "files": [
    "rtl/vpc_pkg.sv",
    "rtl/vpc_axi_wr.sv",
    "rtl/vpc_batch_ctrl.sv",
    "rtl/vpc_block_queue.sv",
    "rtl/vpc_booth_multiplier.sv",
    "rtl/vpc_cdc.sv",
    "rtl/vpc_cdc_fifo.sv",
    "rtl/vpc_clock_gate.sv",
    "rtl/vpc_compress.sv",
    "rtl/vpc_cull.sv",
    "rtl/vpc_drain.sv",
    "rtl/vpc_idx_buf.sv",
    "rtl/vpc_idx_in.sv",
    "rtl/vpc_packer.sv",
    "rtl/vpc_passthrough.sv",
    "rtl/vpc_pos_buf.sv",
    "rtl/vpc_pt_stage.sv",
    "rtl/vpc_quant.sv",
    "rtl/vpc_reset_sync.sv",
    "rtl/vpc_sram_256x128.sv",
    "rtl/vpc_sram_256x64.sv",
    "rtl/vpc_stream.sv",
    "rtl/vpc_stream_ctrl.sv",
    "rtl/vpc_sync.sv",
    "rtl/vpc_top.sv",
    "rtl/vpc_tri_out.sv",
    "rtl/vpc_vrf.sv",
    "rtl/vpc_vtx_in.sv",
    "rtl/vpc_width_scan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "aclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpc_tb",
    "files": [
      "tb/vpc_tb_axi_memory.sv",
      "tb/vpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=cull",
      "+test=draws",
      "+test=instep",
      "+test=nocull",
      "+test=errors",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangle_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
