{
  "top": "honfleur_cte",
  "files": [
    "rtl/cte_apb_bridge.sv",
    "rtl/cte_broadcast.sv",
    "rtl/cte_capture.sv",
    "rtl/cte_clock_gate.sv",
    "rtl/cte_clock_mux.sv",
    "rtl/cte_deskew_merge.sv",
    "rtl/cte_interval_checker.sv",
    "rtl/cte_lane_capture.sv",
    "rtl/cte_lane_clear.sv",
    "rtl/cte_lane_fifo.sv",
    "rtl/cte_packet_checker.sv",
    "rtl/cte_pattern_unit.sv",
    "rtl/cte_readout.sv",
    "rtl/cte_regs.sv",
    "rtl/cte_reset_stage.sv",
    "rtl/cte_reset_sync.sv",
    "rtl/cte_sequencer.sv",
    "rtl/cte_sram_256x32.sv",
    "rtl/cte_sram_512x32.sv",
    "rtl/cte_sync.sv",
    "rtl/cte_timestamp.sv",
    "rtl/honfleur_cte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fclk",
      "period_ns": 10.666,
      "target_ns": 10.666
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "honfleur_cte_tb",
    "files": [
      "tb/cte_model.sv",
      "tb/honfleur_cte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=sequencer,failure_latency",
      "+test=capture,readout_stop,readout_retire",
      "+test=clear_random,lanes,lane_failures +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets,clear_stopped",
      "+test=registers",
      "+test=levels",
      "+test=intervals",
      "+test=saturation",
      "+test=testmode",
      "+test=timestamp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cte_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
