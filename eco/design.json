{
  "top": "dpb_top",
  "files": [
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/config_load.sv",
    "build/eco/rtl/gray_sync.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/link_lane.sv",
    "build/eco/rtl/link_deskew.sv",
    "build/eco/rtl/link_parser.sv",
    "build/eco/rtl/pixel_packer.sv",
    "build/eco/rtl/pixel_queue.sv",
    "build/eco/rtl/engine_regs.sv",
    "build/eco/rtl/pixel_engine.sv",
    "build/eco/rtl/perf_monitor.sv",
    "build/eco/rtl/bank_write_steer.sv",
    "build/eco/rtl/line_buffer.sv",
    "build/eco/rtl/tx_read_sched.sv",
    "build/eco/rtl/tx_lane_map.sv",
    "build/eco/rtl/vbo_lane.sv",
    "build/eco/rtl/lvds_map.sv",
    "build/eco/rtl/vbo_training.sv",
    "build/eco/rtl/clock_steer.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/dpb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpb_tb",
    "files": [
      "tb/dpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bpp30",
      "+test=eco_burst",
      "+test=eco_aligned",
      "+test=lvds",
      "+test=eco_split",
      "+test=resets",
      "+test=overflow",
      "+test=ringwrap",
      "+test=symbols",
      "+test=training",
      "+test=eco_ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dpb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient FPGA implementation of CORDIC algorithm for circular and linear coordinates (Angarita et al.), sections 3 and 5"
    ]
  }
}
