Sign-off 3: route 4, every mode repaired and the seal ring centred
===================================================================

Route 4 is the first layout built with the fixes that sign-off 2 called for (commits 209dacc to
2a1796d): the frozen outline, scenes for all four modes in every stage, the new clock tree targets,
the scan-enable tree ordered by bands, the reset selects on kit mux cells and the seal ring drawn
the right way round. The whole sign-off ran on it with 8 threads in 23 minutes.

Verdict: FAIL, but every failing check fails only on a pending row that nothing fails under any
more, except three: drc (density), routing (the bond pads as ports above Metal5) and record. The
exceptions check also failed on the bound between the link and SPI domains, which no chain step
needs any more (removed in 02936e0). Excerpts::

    PASS  lvs          26 of 27 items passed (the 27th: the stale pending row)
    PASS  slack        78 of 79; clocks 26 of 27; electrical 37 of 38; crossings 22 of 23 (same)
    FAIL  exceptions   set_max_delay at constraints/crossings.tcl:19 ... match no path in any mode
    OPEN  routing      top_layer: 44 nets above Metal5: clk on TopMetal2 at 1187.000 105.000 um ...
    OPEN  drc          GFil.g 1, M1.j 1, M2.j 1, AFil.g2 1, M1Fil.h 1, M2Fil.h 14, M3Fil.h 4, M4Fil.h 3, M5Fil.h 11
    PASS  goals        3 of 3 (die 6,793,643 um2)

=============================== ==================== ====================
Figure (sign-off)               Sign-off 2 (route 3) Sign-off 3 (route 4)
=============================== ==================== ====================
Setup, func and mbist, slow     +0.603 ns            +1.047 ns
Setup, scan modes, slow         -0.062 ns (recovery) +21.33 ns
Hold, func and mbist, fast      +0.092 ns            +0.035 ns
Hold, scan modes, slow / fast   -1.369 / -0.579 ns   +0.223 / +0.035 ns
Clock-pin slew, typical         233 ps (1,234 over)  102 ps
Core clock latency / skew       2.74 / 0.34 ns       1.96 / 0.22 ns
Port skew                                            0.075 ns
Electrical misses               1 (scan enable pin)  0
Unlisted crossings, func        4,150                0
DRC markers                     89                   37, all density
LVS faults                      13 items             0
Power, power-virus window       162.9 mW             163.5 mW
Static IR drop, 1x              0.77% (9.3 mV)       0.77% (9.2 mV)
Die area                        6,812,462 um2        6,793,643 um2
Wire length                     4.11 m               2.89 m
=============================== ==================== ====================

Our own clock script read, from this run's parasitics, a core clock skew of 0.398 ns over every sink
(macro clock pins included) at slow and 0.179 ns at fast, and an insertion delay of 2.13 ns at slow,
against 0.6 ns and 3.5 ns. Sign-off's own skew figure, 0.22 ns, counts registers joined by a path.

The worst hold, +0.035 ns at fast, is a BIST address into ring macro 0, where the flow had read
+0.054 ns. The ECO now keeps 0.08 ns in hand (commit ba0868b), and the flow then reads +0.100 ns
on the same layout. The wire length fell by a third, mostly from the scan-enable tree, whose
leaves no longer run the height of the die.

Still open after this run: the density rules of the fill, the top-layer item and the record.
