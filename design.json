{
  "top": "dcmp_top",
  "files": [
    "rtl/dcmp_tile_pkg.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_tables.sv",
    "rtl/dcmp_lane.sv",
    "rtl/dcmp_hdr_parse.sv",
    "rtl/dcmp_byte_feed.sv",
    "rtl/dcmp_tile_out.sv",
    "rtl/dcmp_tile_ctrl.sv",
    "rtl/dcmp_tile.sv",
    "rtl/dcmp_sync.sv",
    "rtl/dcmp_clock_mux.sv",
    "rtl/dcmp_ring_ram.sv",
    "rtl/dcmp_ring.sv",
    "rtl/dcmp_dispatch.sv",
    "rtl/dcmp_ready_select.sv",
    "rtl/dcmp_ready_select_n.sv",
    "rtl/dcmp_ready_hold.sv",
    "rtl/dcmp_ready_valid.sv",
    "rtl/dcmp_collect.sv",
    "rtl/dcmp_regs.sv",
    "rtl/dcmp_clk_rst.sv",
    "rtl/dcmp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uneven",
      "+test=boundary",
      "+test=special",
      "+test=dense",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=malformed",
      "+test=idle_gaps",
      "+test=registers",
      "+test=idle",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "dcmp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_top/config.mk",
    "sdc": [
      "constraints/dcmp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_values_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Shannonic codec paper, appendix A and section 4.2"
    ]
  }
}
