{
  "top": "acu_top",
  "files": [
    "rtl/acu_pkg.sv",
    "rtl/acu_clock_gate.sv",
    "rtl/acu_reset_sync.sv",
    "rtl/acu_sram_256x64.sv",
    "rtl/acu_sram_256x34.sv",
    "rtl/acu_secded_enc.sv",
    "rtl/acu_secded_dec.sv",
    "rtl/acu_block_table.sv",
    "rtl/acu_tag_table.sv",
    "rtl/acu_perm_check.sv",
    "rtl/acu_window.sv",
    "rtl/acu_update_engine.sv",
    "rtl/acu_req_stage.sv",
    "rtl/acu_lookup_pipe.sv",
    "rtl/acu_table_init.sv",
    "rtl/acu_verdict_queue.sv",
    "rtl/acu_violation_counters.sv",
    "rtl/acu_feedthrough.sv",
    "rtl/acu_slice.sv",
    "rtl/acu_sync.sv",
    "rtl/acu_host_port.sv",
    "rtl/acu_port_station.sv",
    "rtl/acu_bus_station.sv",
    "rtl/acu_slice_arbiter.sv",
    "rtl/acu_slice_link.sv",
    "rtl/acu_rsp_collector.sv",
    "rtl/acu_update_sequencer.sv",
    "rtl/acu_cmd_port.sv",
    "rtl/acu_reg_port.sv",
    "rtl/acu_top.sv"
  ],
  "inc": [],
  "defines": {},
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acu_tb",
    "files": [
      "tb/acu_ref_model.sv",
      "tb/acu_scoreboard.sv",
      "tb/acu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3",
      "+test=ordering +seed=4",
      "+test=errors +seed=5",
      "+test=rejects +seed=6",
      "+test=reset_main +seed=7",
      "+test=reset_mgmt +seed=8",
      "+test=reset_min +seed=9",
      "+test=backpressure +seed=10",
      "+test=one_bank +seed=11",
      "+test=sweep +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/acu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "acu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acu_top/config.mk",
    "sdc": [
      "flow/acu_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
