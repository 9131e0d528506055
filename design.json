{
  "top": "epc_cluster",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/epc_bank.sv",
    "rtl/epc_bank_command.sv",
    "rtl/epc_bist.sv",
    "rtl/epc_bist_compare.sv",
    "rtl/epc_cluster.sv",
    "rtl/epc_core_regs.sv",
    "rtl/epc_crossbar.sv",
    "rtl/epc_lane.sv",
    "rtl/epc_lane_read.sv",
    "rtl/epc_link.sv",
    "rtl/epc_loader.sv",
    "rtl/epc_reset_stage.sv",
    "rtl/epc_ring.sv",
    "rtl/epc_ring_bridge.sv",
    "rtl/epc_ring_node.sv",
    "rtl/epc_run_control.sv",
    "rtl/epc_sequencer.sv",
    "rtl/epc_tile.sv",
    "rtl/epc_write_data.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epc_tb",
    "files": [
      "model/epc_model_pkg.sv",
      "tb/epc_tb_gen_pkg.sv",
      "tb/epc_sram_fault_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/epc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=guards",
      "+test=exchange",
      "+test=stores",
      "+test=load",
      "+test=link",
      "+test=control",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=bist",
      "+test=bist_stuck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "epc_tile",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epc_cluster.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
