{
  "top": "icefall_ndp",
  "files": [
    "rtl/icefall_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/async_fifo.sv",
    "rtl/mirror_handshake.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_aligner.sv",
    "rtl/receive_front.sv",
    "rtl/command_decoder.sv",
    "rtl/return_path.sv",
    "rtl/burst_router.sv",
    "rtl/config_registers.sv",
    "rtl/instruction_buffer.sv",
    "rtl/weight_buffer.sv",
    "rtl/operand_buffer.sv",
    "rtl/sequencer.sv",
    "rtl/mac_array.sv",
    "rtl/result_buffer.sv",
    "rtl/status_counters.sv",
    "rtl/icefall_ndp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "phy_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane2_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane3_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane4_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane5_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane6_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane7_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_lane8_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane2_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane3_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane4_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane5_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane6_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane7_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dram_lane8_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dram_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icefall_ndp_tb",
    "files": [
      "tb/models/cells.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "model/icefall_ndp_model_pkg.sv",
      "tb/icefall_ndp_if.sv",
      "tb/icefall_ndp_bench_pkg.sv",
      "tb/icefall_ndp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic_skew0",
      "+test=traffic_skew1",
      "+test=traffic_skew2",
      "+test=workload",
      "+test=resets_alone",
      "+test=resets_minimum",
      "+test=stopped_lanes",
      "+test=ecc",
      "+test=read_latency",
      "+test=spacing,stream_mixes",
      "+test=store_contention,ldw_then_mac,store_pairs,start_after_write,stream_rules",
      "+test=config_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icefall_ndp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cloud-Based FPGA Custom Computing Machines (doctoral dissertation, King Fahd University of Petroleum and Minerals, 2018)"
    ]
  }
}
