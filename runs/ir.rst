IR drop under the power-virus workload
======================================

The power and the static drop come from sign-off 4 (route 4 as built at commit afbe02a, sign-off run
of 22 December), which simulated the ``workload`` bench run on the final netlist with extracted
parasitics and fed each rail from its supply pads. The report and the maps below are made by
``make ir-report`` from that run's results. The memories' figures rest on their typical Liberty
data and are estimates.

Power in the power-virus window (194 us, the last epoch's busy span):

=============================== =========== ==================================================
Group                           Power (mW)  Note
=============================== =========== ==================================================
Memories                        115.5       90.0 of it the full-rate access power added for
                                            every macro (7 x 8.4 + 4 x 7.9 mW)
Clock tree                      10.5        every clock gate held open
Core logic                      37.1        registers 30.4, combinational 6.7
Pads                            0.4         not part of the drop, as sign-off leaves it out
Total                           163.5
=============================== =========== ==================================================

Static drop at 1.25 times that power, against 2% of 1.2 V (24.0 mV) per rail:

====== ============ ========== ================== ==========================================
Rail   Worst (mV)   Worst (%)  Of the limit       Where
====== ============ ========== ================== ==========================================
VDD    11.48        0.957      48%                (798, 1826) um, ring column, north-west
VSS    10.26        0.855      43%                (695, 2170) um, ring column, north-west
====== ============ ========== ================== ==========================================

Sign-off's own figure at 1x is 0.766% (9.19 mV) against its limit of 1.6%.

.. image:: ir-VDD.png
   :alt: VDD drop map, 8 um pixels, red at 2% drop

.. image:: ir-VSS.png
   :alt: VSS drop map, 8 um pixels, red at 2% drop

No node of either rail comes near 1.5% at 1.25 times the power, so no hot spot needed a fix. The
table lists each cluster within 90% of the worst drop, and its figure in sign-off 2 on route 3.
Between the two runs the grid did not change. The layout did (new clock tree, repairs in every
mode, the scan-enable tree), and the drop moved by at most 0.1 mV.

==== ====== ============================ ======================== ============ ============
Spot Rail   Place (um)                   Cause                    Sign-off 2   Sign-off 4
==== ====== ============================ ======================== ============ ============
1    VDD    386-1434 x 1183-2045         ring column and its      11.61 mV     11.48 mV
                                         channels, farthest from
                                         the VDD pads
2    VDD    403-1234 x 2055-2320         top ring pair, north     (in spot 1)  11.41 mV
                                         edge of the core
3    VSS    370-1294 x 1655-2359         the same region          10.06 mV     10.26 mV
4    VSS    427-1250 x 1436-1579         ring pair 1              9.42 mV      9.59 mV
==== ====== ============================ ======================== ============ ============

The ring macros carry 8.4 mW each of added full-rate write power, and the west VDD and VSS pads sit
at the south end of the west side, beside the FFT, so the ring column is fed from the north pad
and across the core ring. The FFT strip, which the finer TopMetal2 straps cover, drops 9.81 mV
(0.82%) on VDD at its worst, at (1247, 987) um.

The keep-out removes the grid nearest the east pads that face it. Beside the keep-out and south
of it, down to the loop macro, the worst drop is 10.11 mV (0.84%) on VDD at (1600, 1697) um and
8.34 mV (0.70%) on VSS, within 0.1% of the die's worst, so the core ring around the square carries
the current of the pads facing it as planned.

Timing in every mode was met in the same sign-off run (setup +1.051 ns, hold +0.066 ns at the fast
corner, worst over all modes), so no grid change had to be weighed against timing.

Not checked: current density on the straps and vias (sign-off writes each segment's current but
judges none), and dynamic drop.
