{
  "top": "rdm_chip",
  "files": [
    "build/eco/src/rtl/rdm_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/rdm_async_fifo.sv",
    "build/eco/src/rtl/rdm_bin_rotator.sv",
    "build/eco/src/rtl/rdm_chip.sv",
    "build/eco/src/rtl/rdm_clkrst.sv",
    "build/eco/src/rtl/rdm_core.sv",
    "build/eco/src/rtl/rdm_frontend.sv",
    "build/eco/src/rtl/rdm_lane.sv",
    "build/eco/src/rtl/rdm_mbist.sv",
    "build/eco/src/rtl/rdm_nco.sv",
    "build/eco/src/rtl/rdm_pn_gen.sv",
    "build/eco/src/rtl/rdm_record_queue.sv",
    "build/eco/src/rtl/rdm_ring.sv",
    "build/eco/src/rtl/rdm_search.sv",
    "build/eco/src/rtl/rdm_sequencer.sv",
    "build/eco/src/rtl/rdm_sine_table.sv",
    "build/eco/src/rtl/rdm_spi.sv",
    "build/eco/src/rtl/rdm_track.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rdm_chip_tb",
    "files": [
      "build/eco/src/tb/rdm_tb_pkg.sv",
      "build/eco/src/tb/rdm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus_workload",
      "+test=search_slowest",
      "+test=search_fastest",
      "+test=overrun",
      "+test=track_slots",
      "+test=strobes",
      "+test=spi",
      "+test=resets",
      "+test=test_mode",
      "+test=bist_collision",
      "+test=bist",
      "+test=bist_search_abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdm_chip_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
