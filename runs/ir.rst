IR drop under the power-virus workload
======================================

The power and the static drop come from the release 1.1 run (commit b1ae8ed, run record "Release
1.1"), which simulated the ``workload`` bench run on the final netlist with extracted
parasitics and fed each rail from its supply pads. The report and the maps below are made by
``make ir-report`` from that run's results. The memories' figures rest on their typical Liberty
data and are estimates.

Power in the power-virus window (194 us, the last epoch's busy span):

=============================== =========== ==================================================
Group                           Power (mW)  Note
=============================== =========== ==================================================
Memories                        115.5       90.0 of it the full-rate access power added for
                                            every macro (7 x 8.4 + 4 x 7.9 mW)
Clock tree                      11.1        every clock gate held open
Core logic                      38.1        registers 30.7, combinational 7.4
Pads                            0.4         not part of the drop, as sign-off leaves it out
Total                           165.0
=============================== =========== ==================================================

Static drop at 1.25 times that power, against 2% of 1.2 V (24.0 mV) per rail:

====== ============ ========== ================== ==========================================
Rail   Worst (mV)   Worst (%)  Of the limit       Where
====== ============ ========== ================== ==========================================
VDD    11.58        0.965      48%                (699, 2159) um, top ring pair, north-west
VSS    10.30        0.859      43%                (667, 2162) um, top ring pair, north-west
====== ============ ========== ================== ==========================================

Sign-off's own figure at 1x is 0.772% (9.26 mV) against its limit of 1.6%.

.. image:: ir-VDD.png
   :alt: VDD drop map, 8 um pixels, red at 2% drop

.. image:: ir-VSS.png
   :alt: VSS drop map, 8 um pixels, red at 2% drop

No node of either rail comes near 1.5% at 1.25 times the power, so no hot spot needed a fix. The
table lists each cluster within 90% of the worst drop, in sign-off 4 (release 1.0) and in the
release 1.1 run. The grid did not change between them. The layout did (the spare-cell groups, the
repairs against sign-off's Liberty), and the drop moved by at most 0.1 mV.

==== ====== ============================ ======================== ============ ============
Spot Rail   Place (um)                   Cause                    Sign-off 4   Release 1.1
==== ====== ============================ ======================== ============ ============
1    VDD    387-1465 x 1236-2045         ring column and its      11.48 mV     11.49 mV
                                         channels, farthest from
                                         the VDD pads
2    VDD    403-1234 x 2055-2320         top ring pair, north     11.41 mV     11.58 mV
                                         edge of the core
3    VSS    370-1294 x 1641-2359         the same region          10.26 mV     10.30 mV
4    VSS    423-1206 x 1436-1579         ring pair 1              9.59 mV      9.76 mV
==== ====== ============================ ======================== ============ ============

The ring macros carry 8.4 mW each of added full-rate write power, and the west VDD and VSS pads sit
at the south end of the west side, beside the FFT, so the ring column is fed from the north pad
and across the core ring. In release 1.0 the FFT strip, which the finer TopMetal2 straps cover,
dropped 9.81 mV (0.82%) on VDD at its worst, at (1247, 987) um.

The keep-out removes the grid nearest the east pads that face it. In release 1.0, beside the
keep-out and south of it, down to the loop macro, the worst drop was 10.11 mV (0.84%) on VDD at (1600, 1697) um and
8.34 mV (0.70%) on VSS, within 0.1% of the die's worst, so the core ring around the square carries
the current of the pads facing it as planned.

Timing in every mode was met in the same run (setup +0.702 ns, hold +0.110 ns at the fast corner,
worst over all modes), so no grid change had to be weighed against timing.

Current density on the straps, rails and via arrays is judged by the project's grid current check
at 1.25 times the same power. Its smallest margin is 42.8%, on a Metal1 rail below the keep-out
(run record "Current density on the supply grid"), and its table is part of ``make ir-report``.

Not checked: dynamic drop.
