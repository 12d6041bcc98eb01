{
  "top": "dcmp_tile",
  "files": [
    "rtl/dcmp_tile_pkg.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_tables.sv",
    "rtl/dcmp_lane.sv",
    "rtl/dcmp_hdr_parse.sv",
    "rtl/dcmp_byte_feed.sv",
    "rtl/dcmp_tile_out.sv",
    "rtl/dcmp_tile_ctrl.sv",
    "rtl/dcmp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcmp_tb",
    "files": [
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
      "rtl/dcmp_top.sv",
      "rtl/macro/fakeregfile_128x64.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_tile/config.mk",
    "sdc": [
      "constraints/dcmp_tile.func.sdc"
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
