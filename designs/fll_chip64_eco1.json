{
  "top": "fll_chip",
  "files": [
    "build/fll_chip64_eco1/src/rtl/sync_cell.v",
    "build/fll_chip64_eco1/src/rtl/reset_sync.v",
    "build/fll_chip64_eco1/src/rtl/clock_gate.v",
    "build/fll_chip64_eco1/src/rtl/clock_mux.v",
    "build/fll_chip64_eco1/src/rtl/reset_mux.v",
    "build/fll_chip64_eco1/src/rtl/cdc_fifo.v",
    "build/fll_chip64_eco1/src/rtl/link_rx.v",
    "build/fll_chip64_eco1/src/rtl/link_tx.v",
    "build/fll_chip64_eco1/src/rtl/spi_slave.v",
    "build/fll_chip64_eco1/src/rtl/spi_regs.v",
    "build/fll_chip64_eco1/src/rtl/sram_sp_256x64.v",
    "build/fll_chip64_eco1/src/rtl/sram_tp_256x32.v",
    "build/fll_chip64_eco1/src/rtl/ring_buffer.v",
    "build/fll_chip64_eco1/src/rtl/intake.v",
    "build/fll_chip64_eco1/src/rtl/fft_twiddle.v",
    "build/fll_chip64_eco1/src/rtl/fft_points.v",
    "build/fll_chip64_eco1/src/rtl/fft_lane.v",
    "build/fll_chip64_eco1/src/rtl/fft_xbar.v",
    "build/fll_chip64_eco1/src/rtl/fft_engine.v",
    "build/fll_chip64_eco1/src/rtl/disc_squarer.v",
    "build/fll_chip64_eco1/src/rtl/disc_divider.v",
    "build/fll_chip64_eco1/src/rtl/disc_cordic.v",
    "build/fll_chip64_eco1/src/rtl/discriminator.v",
    "build/fll_chip64_eco1/src/rtl/freq_loop.v",
    "build/fll_chip64_eco1/src/rtl/mbist.v",
    "build/fll_chip64_eco1/src/rtl/fll_core.v",
    "build/fll_chip64_eco1/src/rtl/fll_chip.v"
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
      "build/fll_chip64_eco1/src/tb/fll_tb.sv"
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
  "model": "build/fll_chip64_eco1/src/model/fll_model.py",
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
