{
  "top": "dpb_top",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/config_load.sv",
    "rtl/gray_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/link_lane.sv",
    "rtl/link_deskew.sv",
    "rtl/link_parser.sv",
    "rtl/pixel_packer.sv",
    "rtl/pixel_queue.sv",
    "rtl/engine_regs.sv",
    "rtl/pixel_engine.sv",
    "rtl/perf_monitor.sv",
    "rtl/bank_write_steer.sv",
    "rtl/line_buffer.sv",
    "rtl/tx_read_sched.sv",
    "rtl/tx_lane_map.sv",
    "rtl/vbo_lane.sv",
    "rtl/lvds_map.sv",
    "rtl/vbo_training.sv",
    "rtl/clock_steer.sv",
    "rtl/ahb_regs.sv",
    "rtl/dpb_top.sv"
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
      "+test=cta422",
      "+test=ycc422_10",
      "+test=lvds",
      "+test=split",
      "+test=resets",
      "+test=overflow",
      "+test=ringwrap",
      "+test=symbols",
      "+test=training",
      "+test=ahb"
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
