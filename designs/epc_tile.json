{
  "top": "epc_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/epc_lane_read.sv",
    "rtl/epc_lane.sv",
    "rtl/epc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "epc_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/epc_bank.sv",
      "rtl/epc_bank_command.sv",
      "rtl/epc_bist.sv",
      "rtl/epc_bist_compare.sv",
      "rtl/epc_cluster.sv",
      "rtl/epc_core_regs.sv",
      "rtl/epc_crossbar.sv",
      "rtl/epc_link.sv",
      "rtl/epc_loader.sv",
      "rtl/epc_ring.sv",
      "rtl/epc_ring_bridge.sv",
      "rtl/epc_ring_node.sv",
      "rtl/epc_run_control.sv",
      "rtl/epc_sequencer.sv",
      "rtl/epc_write_data.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x128.sv",
      "rtl/sync_2ff.sv",
      "model/epc_model_pkg.sv",
      "tb/epc_tb_gen_pkg.sv",
      "tb/epc_sram_fault_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/epc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epc_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
