{
  "top": "rdp_lane",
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
    "rtl/rdp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vostok_rdp_tb",
    "files": [
      "rtl/rdp_toggle_pulse.sv",
      "rtl/rdp_sat_counter.sv",
      "rtl/rdp_sram_1p_256x128.sv",
      "rtl/rdp_cmd_pulse.sv",
      "rtl/rdp_lane_ctrl.sv",
      "rtl/rdp_align.sv",
      "rtl/rdp_compare_slice.sv",
      "rtl/rdp_error_map.sv",
      "rtl/rdp_output_stage.sv",
      "rtl/rdp_csr.sv",
      "rtl/rdp_root_mux.sv",
      "rtl/vostok_rdp.sv",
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
    "instance": "dut.u_lane0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rdp_lane/config.mk",
    "sdc": [
      "constraints/rdp_lane.func.sdc"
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
