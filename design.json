{
  "top": "ullswater_pae",
  "files": [
    "rtl/pae_sync.sv",
    "rtl/pae_reset_sync.sv",
    "rtl/pae_clock_gate.sv",
    "rtl/pae_clock_mux.sv",
    "rtl/pae_sram_512x32.sv",
    "rtl/pae_sram_256x32.sv",
    "rtl/pae_ingress.sv",
    "rtl/pae_config.sv",
    "rtl/pae_lane_queue.sv",
    "rtl/pae_tset_table.sv",
    "rtl/pae_scheduler.sv",
    "rtl/pae_expander.sv",
    "rtl/pae_capture.sv",
    "rtl/pae_deskew.sv",
    "rtl/pae_merger.sv",
    "rtl/ullswater_pae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "rclk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rclk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rclk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rclk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cap0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cap1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cap2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cap3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ullswater_pae_tb",
    "files": [
      "tb/ullswater_pae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=handshake",
      "+test=lanes",
      "+test=core_reset",
      "+test=cap_reset",
      "+test=deps",
      "+test=ordering",
      "+test=config",
      "+test=extremes",
      "+test=mix_a",
      "+test=mix_b",
      "+test=repairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pae_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ullswater_pae.func.sdc"
    ]
  },
  "goal": {
    "figure": "vector_fill_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
