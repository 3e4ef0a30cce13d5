{
  "top": "mcr_slice",
  "files": [
    "rtl/common/mcr_crc_pkg.sv",
    "rtl/common/mcr_clock_gate.sv",
    "rtl/common/mcr_crc_block.sv",
    "rtl/common/mcr_sram_256x128.sv",
    "rtl/common/mcr_sram_256x32.sv",
    "rtl/common/mcr_sync.sv",
    "rtl/slice/mcr_card_queue.sv",
    "rtl/slice/mcr_card_select.sv",
    "rtl/slice/mcr_cell_buffer.sv",
    "rtl/slice/mcr_copy_read.sv",
    "rtl/slice/mcr_fabric_tx.sv",
    "rtl/slice/mcr_slice_ingress.sv",
    "rtl/slice/mcr_slice_regs.sv",
    "rtl/slice/mcr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "slice_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcr_tb",
    "files": [
      "rtl/common/mcr_sram_256x64.sv",
      "rtl/top/mcr_bc_stage.sv",
      "rtl/top/mcr_cfg_stage.sv",
      "rtl/top/mcr_clamp.sv",
      "rtl/top/mcr_credit_route.sv",
      "rtl/top/mcr_reset_sync.sv",
      "rtl/top/mcr_ahb_slave.sv",
      "rtl/top/mcr_egress.sv",
      "rtl/top/mcr_ingress.sv",
      "rtl/top/mcr_iso_ctrl.sv",
      "rtl/top/mcr_regs.sv",
      "rtl/top/mcr_top.sv",
      "model/mcr_model_pkg.sv",
      "tb/mcr_bench_pkg.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=multicast +seed=1",
      "+test=backpressure",
      "+test=buffer_release",
      "+test=buffer_reuse",
      "+test=config",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=isolation",
      "+test=errors",
      "+test=regmap"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/mcr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/mcr_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
