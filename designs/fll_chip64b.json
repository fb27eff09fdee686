{
  "top": "fll_chip",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_mux.v",
    "rtl/cdc_fifo.v",
    "rtl/link_rx.v",
    "rtl/link_tx.v",
    "rtl/spi_slave.v",
    "rtl/revision_tie.v",
    "rtl/spi_regs.v",
    "rtl/sram_sp_256x64.v",
    "rtl/sram_tp_256x32.v",
    "rtl/ring_buffer.v",
    "rtl/intake.v",
    "rtl/fft_twiddle.v",
    "rtl/fft_points.v",
    "rtl/fft_lane.v",
    "rtl/fft_xbar.v",
    "rtl/fft_engine.v",
    "rtl/disc_squarer.v",
    "rtl/disc_divider.v",
    "rtl/disc_cordic.v",
    "rtl/discriminator.v",
    "rtl/freq_loop.v",
    "rtl/mbist.v",
    "rtl/fll_core.v",
    "rtl/fll_chip.v"
  ],
  "inc": [],
  "defines": {
    "NUM_CHANNELS": 64
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.519,
      "target_ns": 7.519
    },
    {
      "port": "link_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fll_tb",
    "files": [
      "tb/fll_tb.sv"
    ],
    "inc": [],
    "defines": {
      "NUM_CHANNELS": 64
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=tracking",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_spi",
      "+test=mbist",
      "+test=errors",
      "+test=test_mode",
      "+test=mbist_fault +bist_fail=0084 +sram_fault_a=u_ring.g_macro[2] +sram_fault_b=u_fft.g_bank[2] +sram_fault_bit=21"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fll_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
