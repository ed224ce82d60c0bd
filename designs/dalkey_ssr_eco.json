{
  "top": "dalkey_ssr",
  "files": [
    "build/eco/rtl/ssr_sync.sv",
    "build/eco/rtl/ssr_reset_sync.sv",
    "build/eco/rtl/ssr_clock_gate.sv",
    "build/eco/rtl/ssr_test_clock_mux.sv",
    "build/eco/rtl/ssr_clock_nand.sv",
    "build/eco/rtl/ssr_rate_test_mux.sv",
    "build/eco/rtl/ssr_rate_mux.sv",
    "build/eco/rtl/ssr_lane_capture.sv",
    "build/eco/rtl/ssr_lane_aligner.sv",
    "build/eco/rtl/ssr_stub_formatter.sv",
    "build/eco/rtl/ssr_lane_fifo.sv",
    "build/eco/rtl/ssr_merge.sv",
    "build/eco/rtl/ssr_async_fifo.sv",
    "build/eco/rtl/ssr_port_regs.sv",
    "build/eco/rtl/ssr_port.sv",
    "build/eco/rtl/ssr_crossing_counter.sv",
    "build/eco/rtl/ssr_bin_ram.sv",
    "build/eco/rtl/ssr_bin_writer.sv",
    "build/eco/rtl/ssr_read_scheduler.sv",
    "build/eco/rtl/ssr_bitonic_sorter.sv",
    "build/eco/rtl/ssr_stream_out.sv",
    "build/eco/rtl/ssr_ahb_slave.sv",
    "build/eco/rtl/ssr_reg_bridge.sv",
    "build/eco/rtl/ssr_top_regs.sv",
    "build/eco/rtl/dalkey_ssr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lclk_full_0",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_1",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_2",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_3",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_4",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_5",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_6",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_full_7",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lclk_half_0",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_1",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_2",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_3",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_4",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_5",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_6",
      "period_ns": 1.782,
      "target_ns": 1.782
    },
    {
      "port": "lclk_half_7",
      "period_ns": 1.782,
      "target_ns": 1.782
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dalkey_ssr_tb",
    "files": [
      "model/ssr_model_pkg.sv",
      "tb/dalkey_ssr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/100fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=rate_switch",
      "+test=half_rate",
      "+test=bc0_align",
      "+test=orbit_wrap",
      "+test=age_window",
      "+test=lane_burst",
      "+test=merge_saturate",
      "+test=ahb_errors",
      "+test=constants",
      "+test=lane_frames"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "ssr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dalkey_ssr/config.mk",
    "sdc": [
      "constraints/dalkey_ssr_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_stubs_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
