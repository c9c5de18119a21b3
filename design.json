{
  "top": "fsync",
  "files": [
    "rtl/fsync.sv",
    "rtl/fsync_cfg.sv",
    "rtl/fsync_cfg_parser.sv",
    "rtl/fsync_cfg_regs.sv",
    "rtl/fsync_cordic.sv",
    "rtl/fsync_corr.sv",
    "rtl/fsync_dbuf.sv",
    "rtl/fsync_est.sv",
    "rtl/fsync_fly.sv",
    "rtl/fsync_hdr.sv",
    "rtl/fsync_icg.sv",
    "rtl/fsync_rot.sv",
    "rtl/fsync_rot_lane.sv",
    "rtl/fsync_rst_copy.sv",
    "rtl/fsync_rst_sync.sv",
    "rtl/fsync_sine.sv",
    "rtl/fsync_sine_rom.sv",
    "rtl/fsync_sram.sv",
    "rtl/fsync_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsync_tb",
    "files": [
      "tb/fsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=core_reset,reset_edges,reset_write",
      "+test=decode_reset,sparse_reset",
      "+test=ctrl_reset,gap600",
      "+test=packets,weak_threshold",
      "+test=rate_high,gap1000",
      "+test=rate_mid,gap2200",
      "+test=low_rate,power_step",
      "+test=offset_high,phase90",
      "+test=offset_low,axis_tie",
      "+test=lane1,header_loss,unlock",
      "+test=s2x,s2x_mix"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fsync.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fsync_func.sdc"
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
