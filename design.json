{
  "top": "iguana_acf",
  "files": [
    "rtl/acf_sync.sv",
    "rtl/acf_reset_sync.sv",
    "rtl/acf_clock_gate.sv",
    "rtl/acf_sram.sv",
    "rtl/acf_revision.sv",
    "rtl/acf_input.sv",
    "rtl/acf_history.sv",
    "rtl/acf_pattern.sv",
    "rtl/acf_vote.sv",
    "rtl/acf_ghost.sv",
    "rtl/acf_best_two.sv",
    "rtl/acf_trigger.sv",
    "rtl/acf_record_builder.sv",
    "rtl/acf_accept_queue.sv",
    "rtl/acf_skid_buffer.sv",
    "rtl/acf_readout.sv",
    "rtl/acf_ahb_slave.sv",
    "rtl/acf_regfile.sv",
    "rtl/iguana_acf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3166,
      "target_ns": 8.3166
    },
    {
      "port": "fabric_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iguana_acf_tb",
    "files": [
      "model/acf_model_pkg.sv",
      "tb/acf_port_checker.sv",
      "tb/iguana_acf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=ahb +seed=4",
      "+test=ready +seed=5",
      "+test=tracks +seed=6",
      "+test=thresholds +seed=7",
      "+test=stall +seed=8",
      "+test=occupancy +seed=9",
      "+test=review +seed=10",
      "+test=channels +seed=11",
      "+test=scan_mode +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
