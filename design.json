{
  "top": "xch",
  "files": [
    "rtl/xch_pkg.sv",
    "rtl/xch_sync.sv",
    "rtl/xch_reset_sync.sv",
    "rtl/xch_clock_mux.sv",
    "rtl/xch_clocks.sv",
    "rtl/xch_ring.sv",
    "rtl/xch_clock_gate.sv",
    "rtl/xch_sram_schedule.sv",
    "rtl/xch_sram_relay.sv",
    "rtl/xch_sram_bank.sv",
    "rtl/xch_sequencer.sv",
    "rtl/xch_slot_checker.sv",
    "rtl/xch_relay.sv",
    "rtl/xch_bank.sv",
    "rtl/xch_crossbar.sv",
    "rtl/xch_link_rx.sv",
    "rtl/xch_link_tx.sv",
    "rtl/xch_fabric_in.sv",
    "rtl/xch_fabric_out.sv",
    "rtl/xch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_b",
      "period_ns": 1.1428,
      "target_ns": 1.1428
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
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
    "top": "xch_tb",
    "files": [
      "sim/kit_cells.sv",
      "tb/xch_tb_pkg.sv",
      "tb/xch_tb_ring.sv",
      "tb/xch_tb_link_layer.sv",
      "tb/xch_tb_fabric_source.sv",
      "tb/xch_tb_fabric_sink.sv",
      "tb/xch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=compat",
      "+test=random",
      "+test=conflicts",
      "+test=relay",
      "+test=credits",
      "+test=stalls",
      "+test=swap",
      "+test=rate",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=receive"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xch_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xch_full.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
