{
  "top": "rdm_chip",
  "files": [
    "rtl/rdm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/rdm_async_fifo.sv",
    "rtl/rdm_bin_rotator.sv",
    "rtl/rdm_chip.sv",
    "rtl/rdm_clkrst.sv",
    "rtl/rdm_core.sv",
    "rtl/rdm_frontend.sv",
    "rtl/rdm_lane.sv",
    "rtl/rdm_mbist.sv",
    "rtl/rdm_nco.sv",
    "rtl/rdm_pn_gen.sv",
    "rtl/rdm_record_queue.sv",
    "rtl/rdm_ring.sv",
    "rtl/rdm_search.sv",
    "rtl/rdm_sequencer.sv",
    "rtl/rdm_sine_table.sv",
    "rtl/rdm_spi.sv",
    "rtl/rdm_track.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv"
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
      "tb/rdm_tb_pkg.sv",
      "tb/rdm_chip_tb.sv"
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
