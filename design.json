{
  "top": "zeq",
  "files": [
    "rtl/zeq_pkg.sv",
    "rtl/zeq.sv",
    "rtl/zeq_cfg_crossing.sv",
    "rtl/zeq_clock_gate.sv",
    "rtl/zeq_cmul.sv",
    "rtl/zeq_column_seq.sv",
    "rtl/zeq_engine.sv",
    "rtl/zeq_eq_feed.sv",
    "rtl/zeq_interp.sv",
    "rtl/zeq_lane.sv",
    "rtl/zeq_pilot_writer.sv",
    "rtl/zeq_reduce.sv",
    "rtl/zeq_regbank.sv",
    "rtl/zeq_reset_sync.sv",
    "rtl/zeq_rsqrt.sv",
    "rtl/zeq_scalar.sv",
    "rtl/zeq_sequencer.sv",
    "rtl/zeq_sram.sv",
    "rtl/zeq_sram_pair.sv",
    "rtl/zeq_status_crossing.sv",
    "rtl/zeq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zeq_tb",
    "files": [
      "tb/zeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stress +case=small,chunk12,permuted,zerocol,fullscale,small +seed=1",
      "+test=stress +case=spacing2,chunk12,chunks +seed=2 +chain",
      "+test=reconfig +case=reconfig,rsqrt,columns,columnlead",
      "+test=errors +case=opcode,small +seed=4",
      "+test=registers",
      "+test=core_reset +case=small,chunk12 +seed=5",
      "+test=fabric_reset +case=small,resetcopy,keptcopy +seed=6",
      "+test=stress +case=workload +seed=9 +lone",
      "+test=resend +case=chunks +seed=10",
      "+test=reset_timing +case=small +seed=11",
      "+test=lookahead +case=lookahead"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zeq_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
