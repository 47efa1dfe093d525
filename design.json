{
  "top": "mde_top",
  "files": [
    "rtl/mde_pkg.sv",
    "rtl/mde_recon_table_pkg.sv",
    "rtl/mde_clock_gate.sv",
    "rtl/mde_sync.sv",
    "rtl/mde_reset_sync.sv",
    "rtl/mde_sram_64x256.sv",
    "rtl/mde_sram_128x64.sv",
    "rtl/mde_sram_256x128.sv",
    "rtl/mde_sram_256x64.sv",
    "rtl/mde_in.sv",
    "rtl/mde_ctrl.sv",
    "rtl/mde_refbuf.sv",
    "rtl/mde_origbuf.sv",
    "rtl/mde_lane.sv",
    "rtl/mde_intra.sv",
    "rtl/mde_recon_forward.sv",
    "rtl/mde_recon_inverse.sv",
    "rtl/mde_recon_quant.sv",
    "rtl/mde_recon.sv",
    "rtl/mde_cost.sv",
    "rtl/mde_out.sv",
    "rtl/mde_ring.sv",
    "rtl/mde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mde_tb",
    "files": [
      "tb/mde_tb.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram7_128x64.sv",
      "tb/sram/fakeram_256x128.sv",
      "tb/sram/fakeram_256x64.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=tables",
      "+test=chain",
      "+test=picture_edges",
      "+test=skip_edges",
      "+test=back_to_back",
      "+test=mixed",
      "+test=clipping",
      "+test=stalls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mde_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mde_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
