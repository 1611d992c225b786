{
  "top": "lim_top",
  "files": [
    "rtl/lim_pkg.sv",
    "rtl/lim_clock_gate.sv",
    "rtl/lim_mult.sv",
    "rtl/lim_lane.sv",
    "rtl/lim_ram_64x64_1r1w.sv",
    "rtl/lim_bank.sv",
    "rtl/lim_ram_256x32.sv",
    "rtl/lim_sched.sv",
    "rtl/lim_ram_128x64.sv",
    "rtl/lim_tile_cfg.sv",
    "rtl/lim_gate.sv",
    "rtl/lim_tile.sv",
    "rtl/lim_sync.sv",
    "rtl/lim_clock_mux.sv",
    "rtl/lim_reset.sv",
    "rtl/lim_reset_stage.sv",
    "rtl/lim_link_rx.sv",
    "rtl/lim_link_fifo.sv",
    "rtl/lim_link_core.sv",
    "rtl/lim_seq.sv",
    "rtl/lim_probe.sv",
    "rtl/lim_xbar.sv",
    "rtl/serdes_rx_phy.sv",
    "rtl/lim_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lim_tb",
    "files": [
      "tb/lim_phy_pkg.sv",
      "tb/serdes_rx_phy_model.sv",
      "tb/lim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lc_tank",
      "+test=half_bridge",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_link,link_up,lock_dip",
      "+test=conflict",
      "+test=bad_frame",
      "+test=busy_access",
      "+test=sched_reload",
      "+test=overflow +core_period_ns=8",
      "+test=phy_access,phy_reset_core,phy_reset_link"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lim_model.py",
  "macros": [
    "lim_tile",
    "serdes_rx_phy",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lim_top/config.mk",
    "sdc": [
      "constraints/lim_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
