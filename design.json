{
  "top": "pvf_top",
  "files": [
    "rtl/pvf_sync.sv",
    "rtl/pvf_reset_sync.sv",
    "rtl/pvf_clock_gate.sv",
    "rtl/pvf_sram_sp256x64.sv",
    "rtl/pvf_sram_2p64x64.sv",
    "rtl/pvf_zsort.sv",
    "rtl/pvf_edges.sv",
    "rtl/pvf_unionfind.sv",
    "rtl/pvf_fit.sv",
    "rtl/pvf_select.sv",
    "rtl/pvf_divide.sv",
    "rtl/pvf_lane_ctrl.sv",
    "rtl/pvf_lane.sv",
    "rtl/pvf_track_in.sv",
    "rtl/pvf_vtx_out.sv",
    "rtl/pvf_apb_regs.sv",
    "rtl/pvf_cfg_sync.sv",
    "rtl/pvf_status_sync.sv",
    "rtl/pvf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pvf_tb",
    "files": [
      "tb/pvf_scoreboard.sv",
      "tb/pvf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_tracks.hex",
      "tests/cases/vectors_expect.hex",
      "tests/cases/cut_hub_tracks.hex",
      "tests/cases/cut_hub_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=cuts",
      "+test=deadline",
      "+test=isolated",
      "+test=apb",
      "+test=core_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+1",
      "+test=vectors",
      "+test=cut_then_short",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pvf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/pvf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": 480
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
