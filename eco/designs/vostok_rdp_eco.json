{
  "top": "vostok_rdp",
  "files": [
    "rtl/rdp_sync.sv",
    "rtl/rdp_clock_gate.sv",
    "rtl/rdp_clock_mux.sv",
    "rtl/rdp_symbol_shift.sv",
    "rtl/rdp_decode_11b7s.sv",
    "rtl/rdp_group_select.sv",
    "rtl/rdp_crc_check.sv",
    "rtl/rdp_sram_2clk_64x64.sv",
    "rtl/rdp_lane_frame.sv",
    "rtl/rdp_lane_reset.sv",
    "rtl/rdp_lane_config.sv",
    "rtl/rdp_fifo_write.sv",
    "rtl/rdp_fifo_read.sv",
    "rtl/rdp_read_stage.sv",
    "rtl/rdp_lane.sv",
    "rtl/rdp_toggle_pulse.sv",
    "rtl/rdp_sat_counter.sv",
    "rtl/rdp_sram_1p_256x128.sv",
    "build/eco/rtl/rdp_cmd_pulse.sv",
    "rtl/rdp_lane_ctrl.sv",
    "rtl/rdp_align.sv",
    "rtl/rdp_compare_slice.sv",
    "rtl/rdp_error_map.sv",
    "rtl/rdp_output_stage.sv",
    "rtl/rdp_csr.sv",
    "build/eco/rtl/vostok_rdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vostok_rdp_tb",
    "files": [
      "tb/vostok_rdp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=release",
      "+test=errors",
      "+test=framing",
      "+test=lane_cfg",
      "+test=drift",
      "+test=registers",
      "+test=rerelease",
      "+test=isolated"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdp_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "rdp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vostok_rdp/config.mk",
    "sdc": [
      "constraints/vostok_rdp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
