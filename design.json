{
  "top": "marias_brg",
  "files": [
    "rtl/brg_pkg.sv",
    "rtl/brg_apb_regs.sv",
    "rtl/brg_clk_ctrl.sv",
    "rtl/brg_clock_gate.sv",
    "rtl/brg_cpl_stream.sv",
    "rtl/brg_cpl_ring_ctrl.sv",
    "rtl/brg_cpl_write_queue.sv",
    "rtl/brg_cpl_reasm.sv",
    "rtl/brg_ctl_port.sv",
    "rtl/brg_fab_port.sv",
    "rtl/brg_gearbox.sv",
    "rtl/brg_noc_pipe.sv",
    "rtl/brg_req_split.sv",
    "rtl/brg_reset_sync.sv",
    "rtl/brg_rx_host_reads.sv",
    "rtl/brg_rx_parser.sv",
    "rtl/brg_rx_post_queue.sv",
    "rtl/brg_sram_256x128.sv",
    "rtl/brg_sram_64x256.sv",
    "rtl/brg_sync.sv",
    "rtl/brg_tx_asm.sv",
    "rtl/marias_brg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tl",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_tl_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marias_brg_tb",
    "files": [
      "tb/brg_tb_pkg.sv",
      "tb/marias_brg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unaligned",
      "+test=host_writes",
      "+test=review",
      "+test=ordering",
      "+test=errors",
      "+test=reset_tl",
      "+test=reset_fab",
      "+test=resets",
      "+test=model",
      "+test=apb",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/brg_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beat_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
