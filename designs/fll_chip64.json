{
  "top": "fll_chip",
  "files": [
    "frozen/release-2.1/rtl/sync_cell.v",
    "frozen/release-2.1/rtl/reset_sync.v",
    "frozen/release-2.1/rtl/clock_gate.v",
    "frozen/release-2.1/rtl/clock_mux.v",
    "frozen/release-2.1/rtl/reset_mux.v",
    "frozen/release-2.1/rtl/cdc_fifo.v",
    "frozen/release-2.1/rtl/link_rx.v",
    "frozen/release-2.1/rtl/link_tx.v",
    "frozen/release-2.1/rtl/spi_slave.v",
    "frozen/release-2.1/rtl/spi_regs.v",
    "frozen/release-2.1/rtl/sram_sp_256x64.v",
    "frozen/release-2.1/rtl/sram_tp_256x32.v",
    "frozen/release-2.1/rtl/ring_buffer.v",
    "frozen/release-2.1/rtl/intake.v",
    "frozen/release-2.1/rtl/fft_twiddle.v",
    "frozen/release-2.1/rtl/fft_points.v",
    "frozen/release-2.1/rtl/fft_lane.v",
    "frozen/release-2.1/rtl/fft_xbar.v",
    "frozen/release-2.1/rtl/fft_engine.v",
    "frozen/release-2.1/rtl/disc_squarer.v",
    "frozen/release-2.1/rtl/disc_divider.v",
    "frozen/release-2.1/rtl/disc_cordic.v",
    "frozen/release-2.1/rtl/discriminator.v",
    "frozen/release-2.1/rtl/freq_loop.v",
    "frozen/release-2.1/rtl/mbist.v",
    "frozen/release-2.1/rtl/fll_core.v",
    "frozen/release-2.1/rtl/fll_chip.v"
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
      "frozen/release-2.1/tb/fll_tb.sv"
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
  "model": "frozen/release-2.1/model/fll_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "frozen/release-2.1/constraints/func.sdc"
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
