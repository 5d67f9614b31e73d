{
  "top": "daqing_prs",
  "files": [
    "rtl/prs_types.sv",
    "rtl/prs_sync.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_sram_sp_256x128.sv",
    "rtl/prs_sram_2p_64x64.sv",
    "rtl/prs_delay_buffer.sv",
    "rtl/prs_rx_input.sv",
    "rtl/prs_l2_front.sv",
    "rtl/prs_table_match.sv",
    "rtl/prs_parse_step.sv",
    "rtl/prs_key_unit.sv",
    "rtl/prs_sa_table.sv",
    "rtl/prs_range_marker.sv",
    "rtl/prs_inner_lane.sv",
    "rtl/prs_axi_slave.sv",
    "rtl/prs_csr.sv",
    "rtl/prs_transit.sv",
    "rtl/daqing_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_axi",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "clk_transit",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daqing_prs_tb",
    "files": [
      "tb/daqing_prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=review",
      "+test=plan",
      "+test=resets",
      "+test=registers",
      "+test=parse_table",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_gbps",
    "claimed": 204
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}