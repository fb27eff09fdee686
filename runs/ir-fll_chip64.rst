IR drop of the 64-channel part
==============================

Release 2.1
-----------

Release 2.1 added the observation trees on the memories' inputs (run record "Release 2.1"). Their
power at the memories' full-rate access, with every tree net toggling in half the cycles, is 3.46
mW at the typical corner (``make observe-power`` on the release layout). It joins the fixed
macro-power addition of the IR run as the largest figure of each kind of macro, 0.33 mW on each
single-port macro and 0.25 mW on each bank, so the addition is 9 x 8.73 + 4 x 8.15 = 111.2 mW
(107.2 mW in release 2.0). The observation flops' clock gate stays closed in the functional mode,
so they draw no clock power in the ``workload`` run while their trees toggle there too. The release
2.1 run of ``make signoff`` (commit 6c7dbe1) gave:

=============================== =========== =========== ======================================
Group                           2.0 (mW)    2.1 (mW)    Note
=============================== =========== =========== ======================================
Memories (13 macros)            132.3       136.3       the addition above included
Clock tree                      12.0        12.2        every clock gate that the function
                                                        opens held open; the observation
                                                        gates closed
Core logic                      39.9        40.2        registers 32.9, combinational 7.3
Pads                            0.4         0.4         not part of the drop
Total                           184.6       189.0
=============================== =========== =========== ======================================

Static drop at 1.25 times that power (``make ir-report``), against 2% of 1.2 V (24.0 mV) per rail:

====== ============ ============ ========== ================================================
Rail   2.0 (mV)     2.1 (mV)     2.1 (%)    Where
====== ============ ============ ========== ================================================
VDD    12.80        13.24        1.103      (810.7, 2097.9) um, ring pairs 3 and 4, as before
VSS    11.50        11.71        0.976      (811.9, 2094.1) um, the same region
====== ============ ============ ========== ================================================

Sign-off's own figure at 1x is 0.883% (10.59 mV) against its limit of 1.6%. The hot spots lie
where release 2.0's did (ring pairs 3 and 4, the top ring pair, ring macro 1), 0.2 to 0.5 mV
higher, and none comes near 1.5%, so no fix was needed. The grid current check's smallest margin fell from 38.2% to 35.7%, on a Metal1 rail.

Release 2.0
-----------

The power and the static drop come from the release 2.0 run of ``make signoff`` (commit 5453ed3,
run record "Release 2.0"), which simulated the ``workload`` bench run on the final netlist with
extracted parasitics and fed each rail from its supply pads. ``make ir-report`` made the report and
the maps below from that run's results. The memories' figures rest on their typical Liberty data
and are estimates.

Power in the power-virus window (851.1 to 1,111.2 us of the run, the last epochs' busy span):

=============================== =========== ==================================================
Group                           Power (mW)  Note
=============================== =========== ==================================================
Memories (13 macros)            132.3       107.2 of it the full-rate access power added for
                                            every macro (9 x 8.4 + 4 x 7.9 mW)
Clock tree                      12.0        every clock gate held open
Core logic                      39.9        registers 32.8, combinational 7.1
Pads                            0.4         not part of the drop, as sign-off leaves it out
Total                           184.6
=============================== =========== ==================================================

Static drop at 1.25 times that power, against 2% of 1.2 V (24.0 mV) per rail:

====== ============ ========== ================== ==========================================
Rail   Worst (mV)   Worst (%)  Of the limit       Where
====== ============ ========== ================== ==========================================
VDD    12.80        1.067      53%                (798, 2090) um, ring pairs 3 and 4, north-west
VSS    11.50        0.958      48%                (530, 2094) um, the same region
====== ============ ========== ================== ==========================================

Sign-off's own figure at 1x is 0.853% (10.24 mV) against its limit of 1.6%.

.. image:: ir-fll_chip64-VDD.png
   :alt: VDD drop map of the 64-channel part, 8 um pixels, red at 2% drop

.. image:: ir-fll_chip64-VSS.png
   :alt: VSS drop map of the 64-channel part, 8 um pixels, red at 2% drop

No node of either rail comes near 1.5% at 1.25 times the power, so no hot spot needed a fix. The
table lists each cluster within 90% of its rail's worst drop, in the first full pass at 64 channels
(commit 78e1300) and in the release 2.0 run. The grid, its straps over the ring and the pad
supplies did not change between them. The layout did: the clock tree was rebuilt without skew on
purpose (run record "Clock tree at 64 channels"), which raised the clock power from 11.8 to 12.0 mW
and the total from 184.4 to 184.6 mW. The drop moved by at most 0.14 mV.

==== ====== ============================ ======================== ============ ============
Spot Rail   Place (um)                   Cause                    First pass   Release 2.0
==== ====== ============================ ======================== ============ ============
1    VDD    387-1400 x 1609-2592         ring pairs 3 and 4 and   12.89 mV     12.80 mV
                                         their channels, farthest
                                         from the VDD pads
2    VDD    410-1234 x 2327-2592         top ring pair, north     12.81 mV     joined to
                                         edge of the core                      spot 1
3    VDD    475-1194 x 1349-1515         ring pair 1, at ring     11.92 mV     11.93 mV
                                         macro 1
4    VSS    371-1294 x 1708-2631         ring pairs 3 and 4       11.36 mV     11.50 mV
5    VSS    ring macros 1 to 5 and 7     the macros' own VSS      10.27 to     10.63 to
                                         pins on Metal4           11.28 mV     11.30 mV [1]_
==== ====== ============================ ======================== ============ ============

.. [1] ring macros 2 to 5 and 7; macro 1 is below 90% of the rail's worst in the release run

In the first pass the top ring pair formed a cluster of its own (spot 2). With the release layout's
slightly different currents it joins spot 1, and the worst VDD node moved from (733, 2068) to
(798, 2090) um. The ring macros carry 8.4 mW each of added full-rate write power, and the west VDD
and VSS pads sit at the south end of the west side, beside the FFT, so the ring column is fed from
the north pads and across the core ring. The fourth ring pair makes the column 270 um longer than
at 48 channels, and the drop there rose from 11.58 to 12.80 mV on VDD.

Timing in every mode was met in the same run (setup +0.689 ns, hold +0.073 ns at the fast corner,
worst over all modes), so no grid change had to be weighed against timing.

Current density
---------------

The project's grid current check holds every strap, rail and via array to the kit's DC limits at
1.25 times the same power (run record "Current density on the supply grid" describes the check).
Its smallest margin per layer in the release 2.0 run::

    Layer      Part  Net          At (x, y) um      Width  Current mA   Density   Limit Unit    Margin
    Metal1     grid  VDD      (351.00, 684.18)    0.44 um      0.2721    0.6185       1 mA/um    38.2%
    Via1       grid  VDD      (420.08, 563.22)    14 cuts      0.1953    0.0140     0.4 mA/via   96.5%
    Metal2     grid  VSS      (388.64, 854.28)    0.29 um      0.0383    0.1321       2 mA/um    93.4%
    Via2       grid  VDD      (420.08, 563.22)    14 cuts      0.1953    0.0140     0.4 mA/via   96.5%
    Metal3     grid  VDD      (341.95, 684.18)    0.20 um      0.0058    0.0289       2 mA/um    98.6%
    Via3       grid  VDD      (420.08, 563.22)    14 cuts      0.1953    0.0140     0.4 mA/via   96.5%
    Metal4     grid  VDD    (2142.72, 2128.14)    0.29 um      0.0022    0.0076       2 mA/um    99.6%
    Via4       grid  VDD    (2101.97, 2004.06)    24 cuts      0.3907    0.0163     0.4 mA/via   95.9%
    Metal5     grid  VSS      (457.77, 492.56)    2.00 um      0.7164    0.3582       2 mA/um    82.1%
    TopVia1    grid  VSS    (2070.08, 2054.06)     6 cuts      1.1875    0.1979     1.4 mA/via   85.9%
    TopMetal1  grid  VSS    (2180.00, 1228.84)   18.00 um     34.1625    1.8979      15 mA/um    87.3%
    TopVia2    grid  VDD    (2146.20, 2040.44)    15 cuts     10.1513    0.6768      10 mA/via   93.2%
    TopMetal2  grid  VDD    (2106.08, 2040.44)    6.00 um     10.1525    1.6921      16 mA/um    89.4%
    Grid current: PASS (every grid segment and via array of VDD and VSS within the limits, smallest margin 38.2%; 2 segments on cells' own pins over)

The two segments over the limit are 0.26 um branches of standard cells' own VDD pins (1.014 mA/um),
which the check lists and does not judge, as at 48 channels. The first pass had the same smallest
margin (38.2%, the same Metal1 rail). The copy of the layout with the TopMetal2 strap of the
highest current cut to a tenth of its width failed the check, as it must.

Not checked: dynamic drop.
