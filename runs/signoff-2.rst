Sign-off 2: route 3 rebuilt from the committed files
=====================================================

Route 3 was rebuilt from an empty build folder at commit 7c05b68 and reproduced the flow's own
figures exactly (133,333 instances, setup +0.028 ns and fast hold +0.080 ns in ``func``). The whole
sign-off then ran on it, in all four modes at the slow, typical and fast corners (24 minutes on 8
threads). This run, not the flow's figures, set the classes of the closure work.

Verdict: FAIL. Passed: lock, design, size, bench, placement, coverage, grid, corners, macros,
exceptions, constrained, mutants. The checks that never ran on a readable netlist before (gatesim,
equiv, rtl, structure, parasitics, power, ir, antenna, sdc) all passed and failed only on their
stale pending rows. Excerpts of the rest::

    crossings  unlisted/func: 4150 crossings with no [[crossing]] entry
    crossings  reset/rst_n: rst_n reaches u_core.u_spi_regs.u_cp_gate.u_gate.GATE, which is no flip-flop
    slack      hold/scan_shift/slow_1p08V_125C: -1.3687 ns, in_data[3] to u_core.u_link_rx.beat_data[3]; 25 of 13582 endpoints miss
    slack      recovery/scan_shift/slow_1p08V_125C: -0.061938 ns, rst_n to u_core.u_ring.g_macro[5].request_addr[4]/RESET_B
    clocks     slew/func/typ_1p20V_25C: 233.26 ps (at most 150), u_core.u_intake.wr_high/CLK; 1234 of 5800 pins over
    electrical slew/func/slow_1p08V_125C: u_core.u_fft.g_bank[2].u_bank.b_capture[17]/SCE 2.566 ns (at most 2.507)
    routing    top_layer: 44 nets above Metal5: clk on TopMetal2 at 1187.000 105.000 um, in_data[0] on TopMetal2 ...
    drc        M3.b, M4.b, M5.b, M3.i, M4.i, M5.i, TM1.b, TM2.b: 6 each near (282.70, 2457.18) and (2195.04, 2452.76)
    drc        Seal.l: 5 at (779.50, 2577.64) ... no structures outside sealring boundary allowed
    drc        global density: GatPoly 13.84% (15), Metal1 34.14% (35), Metal2 27.81% (35)
    drc        800 um windows under 25%: Activ 1, Metal1 3, Metal2 14, Metal3 4, Metal4 2, Metal5 11
    lvs        macro/sg13g2_IOPadVdd: a wire touches its inner Metal1 at (1091.00, 2456.46) ... (north row)
    lvs        shorts: VDD with VSS with IOVDD [IO_BOND_u_pad_iovdd_north0/pad (474.00, 2631.00)]
    goals      die_area_um2: 6.8125e+06 (at most 6.8e+06)

Figures of this run:

=============================== ================ =======================================
Figure (sign-off 2)             Value            Note
=============================== ================ =======================================
Setup, func, slow               +0.603 ns        the flow read +0.028 ns on the same layout
Hold, func, fast / slow         +0.092 / +0.283  the flow read +0.080 / +0.239 ns
Hold, scan modes, slow          -1.369 ns        input link registers, not repaired
Clock latency / skew            2.74 / 0.34 ns   core_clk at slow
Clock-pin slew, typical         233 ps           limit 150 ps
Power, power-virus window       162.9 mW         115.5 mW of it in the macros
Static IR drop                  0.77% (9.3 mV)   limit 1.6% at 1x
Die area                        6,812,462 um2    core 1749.12 x 1995.84 um
Router violations               0
=============================== ================ =======================================

Diagnosis by class:

* The die moved with synthesis. The floorplan derived the core from the cell area of each
  synthesis, and the rebuilt netlist is slightly larger than the frozen one, so the core came out
  one row taller than at freeze and the die passed the goal. The outline is now fixed in the
  floorplan script at the frozen 1749.12 x 1988.28 um core.
* The seal ring was drawn rotated. The kit's seal-ring script lays its width along y, so the ring
  ran 215 um past the east edge of the die and 280 um short of the north edge, across the north
  pad row and its corner cells. Every spacing marker at the north corners, every Seal.l marker,
  the LVS faults along the north row and the VDD-VSS-IOVDD short come from this ring, which
  touches the rails of the pad cells. The Makefile now passes the sides swapped and checks the
  ring's margins against the die.
* The flow repaired and timed ``func`` only. The scan-mode hold misses are the input link
  registers, clocked through the link clock mux from ``clk`` with the tester's 0 ns minimum input
  delay, and the recovery miss is the test-mode reset through its bypass, bounded at one core
  period. Every stage now reads all four modes as scenes and repairs hold in each, and the
  tester's reset gets one test clock period as its bound.
* The clock tree aimed at 500 ps of slew, and the 1,234 slow pins are the leaves below the clock
  gates. The tree now aims at 160 ps at slow.
* One scan-enable leaf gathered eight loads along a column of the die, because the serpentine
  order was sorted by x a second time. The order is fixed, and a group now closes at two bands'
  reach.
* Crossings: the list had only the resets, and synthesis had folded ``rst_n`` into the functional
  reset selects of all three domains. The reset selects are now kit mux cells and the crossings
  are listed by scheme.
* Density: the fill did not reach 35% of Metal1 and Metal2 over the whole die, nor 25% of every
  layer in the 800 um windows around the keep-out and along the north edge, where the misplaced
  ring also kept the fill out.
* The top-layer item counts the bond pads of the 44 signal pads, which are the chip's ports on
  TopMetal2 by the pad's own layout. No router wire of a signal net lies above Metal5.

Flow against sign-off on this layout: the flow's extracted setup slack was 0.575 ns worse than
sign-off's, and its fast hold slack 0.012 ns worse. The flow is pessimistic in setup and close in
hold, so it keeps a setup margin of 0.05 ns at the clock tree, none at the ECO, and repairs hold
with 0.1 ns in hand before routing and 0.05 ns at the ECO.
