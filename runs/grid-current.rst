Current density on the supply grid
==================================

The supply grid is a core ring and 6 um straps on TopMetal1 and TopMetal2, via stacks down to the
0.44 um Metal1 rails, and 2 um Metal5 straps over the memories, tied to the memories' Metal4
stripes. Sign-off's ir check writes the current of every link of its resistor network, but judges
none. The project's grid current check (``signoff/own/grid_current.py``) holds each of them to the
kit's DC limits at 1.25 times the power-virus power.

The figures below come from sign-off run s1 (``build/signoff/s1``, the layout of commit ec5aa17 as
built in ``build/s1``, 22 December). The check read its ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, the analysis logs beside them, ``report.json`` and ``layout/final.def``,
with the flow's technology, cell, pad and memory LEFs, as
``python3 -B signoff/own/grid_current.py build/signoff/s1/ir``.

What the check reads
--------------------

Each row of a current file is one link of the network, from a node to a node (layer, x and y in um)
with the magnitude of its current in A. A link on one layer is a piece of metal, and a link between
neighbouring layers is a via. The analysis places nodes at via cuts and cell pins, so a link can run
at a slant across a wide strap.

A metal link is measured on the drawn shapes of the DEF: the special wires, the metal of every via
array and the cells' own supply pins from their LEFs. Its width is the cross-section of the shapes
across the link, the widest one where shapes overlap and the narrowest one along its length. A link
that leaves the drawn metal anywhere is an error of the check. A via link belongs to the nearest
array on its cut layer within 2 um, because the analysis ties a via to nodes beside its cuts. The
links of one array add up, and the array's current is shared equally by its cuts.

Links that run on a cell's own pin (standard-cell rails and branches, the pad ring buses, the
memories' stripes) are listed apart and decide nothing. The analysis joins its pin nodes across the
merged shapes, so a rail's current passes a 0.26 um branch of a buffer's pin in the model (0.17 mA
there, while the buffer draws 33 nW). Every link of both nets was placed: 679,133 metal links and
via arrays were judged or listed, and no link lay off the drawn metal.

Scale
-----

The run's power on the power-virus workload is 165.02 mW, 164.64 mW without the pads' own supply,
which the analysis leaves out. The current leaving the six bond pads of each net adds up to
137.19 mA (VDD) and 137.20 mA (VSS), that is 164.64 mW at 1.2 V. The current files are therefore at
1 times the power-virus power, as sign-off's own limit of 1.6% (2% / 1.25) implies, and the check
multiplies them by 1.25. The check fails where the fed current and the run's power differ by more
than 1%.

Limits
------

The SG13G2 Layout Rules (Rev. 0.4) hold no current-density rule. The kit's figures stand in the
SG13G2 Process Specification, Rev. 1.2, section 2.15 "Maximum Current Densities", measured as its
appendix A.v describes. They are rated for 11 years at 105 C, and the kit gives no figure for 125 C.

=========================== ================ ===================== ==========================
Layer                       Kit              Technology LEF        Used
=========================== ================ ===================== ==========================
Metal1                      1 mA/um          1                     1 mA/um
Metal2 to Metal5            2 mA/um          2                     2 mA/um
TopMetal1                   15 mA/um         15                    15 mA/um
TopMetal2                   16 mA/um         16                    16 mA/um
Via1 to Via4                0.4 mA per via   0.4                   0.4 mA per via
TopVia1                     1.4 mA per via   1.4                   1.4 mA per via
TopVia2                     10 mA per via    10                    10 mA per via
=========================== ================ ===================== ==========================

The kit allows a narrow line a fixed current (0.36 mA on Metal1 up to 0.36 um, 0.6 mA on Metal2 to
Metal5 up to 0.3 um). That is never less than the density times the width, so the LEF's single
density is the stricter and is used at every width. The LEF's via entries are the specification's
per-via figures, written where LEF expects mA per um2 of cut. Read in that unit they would allow
14.4 uA per 0.19 um cut on Via1 to Via4, 0.247 mA per TopVia1 cut and 8.1 mA per TopVia2 cut. The
check takes them per via, as the specification states them, and prints the other reading.

Results at 1.25 times the power-virus power
--------------------------------------------

========= ==== ===================== =========== ============ =============== ======= =========
Layer     Net  Place (um)            Width       Current      Density         Limit   Margin
========= ==== ===================== =========== ============ =============== ======= =========
Metal1    VDD  (2121.91, 1886.22)    0.44 um     0.252 mA     0.572 mA/um     1       42.8%
Via1      VDD  (2100.08, 1886.22)    14 cuts     0.188 mA     0.0134 mA/via   0.4     96.6%
Metal2    VDD  (418.64, 842.94)      0.29 um     0.048 mA     0.167 mA/um     2       91.7%
Via2      VDD  (2100.08, 1886.22)    14 cuts     0.188 mA     0.0134 mA/via   0.4     96.6%
Metal3    VDD  (2145.07, 1886.22)    0.20 um     0.005 mA     0.027 mA/um     2       98.6%
Via3      VDD  (2100.08, 1886.22)    14 cuts     0.188 mA     0.0134 mA/via   0.4     96.6%
Metal4    VDD  (2142.72, 1886.22)    0.29 um     0.002 mA     0.007 mA/um     2       99.6%
Via4      VDD  (2044.24, 901.40)     36 cuts     0.549 mA     0.0152 mA/via   0.4     96.2%
Metal5    VSS  (457.77, 492.56)      2.00 um     0.606 mA     0.303 mA/um     2       84.9%
TopVia1   VDD  (2100.08, 1782.14)    6 cuts      1.026 mA     0.171 mA/via    1.4     87.8%
TopMetal1 VSS  (2180.00, 1107.84)    18.00 um    36.53 mA     2.03 mA/um      15      86.5%
TopVia2   VDD  (2146.20, 1800.44)    15 cuts     10.54 mA     0.703 mA/via    10      93.0%
TopMetal2 VDD  (2106.58, 1800.44)    6.00 um     10.54 mA     1.76 mA/um      16      89.0%
========= ==== ===================== =========== ============ =============== ======= =========

::

    Grid current: PASS (every grid segment and via array of VDD and VSS within the limits, smallest
    margin 42.8%; 0 segments on cells' own pins over)

The tightest link is the top Metal1 rail below the keep-out, which runs 39 um without a via stack
from the last TopMetal1 strap (x = 2100 um) to the stack under the east ring. Metal2 to Metal4 are
only the landings of the via stacks, so their links carry little. The TopMetal1 figure lies where
the east VSS pad feeds the ring, under the feed's via array on the pad's 18 um bus. The TopMetal2
strap at y = 1800 um and its TopVia2 array at the east ring carry the most current of the core
grid. On the cells' own pins the worst link is the buffer's branch above (0.83 mA/um on Metal1,
17.1% margin), and the pad buses reach 0.42 mA/um on Metal3 to Metal5. No link or array misses a
limit, so no grid change is needed.

Two figures limit what this shows. The grid holds as long as a 125 C limit is at least 57% of the
105 C figure, since the smallest margin is 42.8%. With the LEF's via entries read per um2 of cut,
4 of the 18,272 Via4 arrays would be over: the arrays where the TopMetal1 stacks at x = 2040 and
2100 um land on a memory's Metal4 stripe, up to 105.6% at (2044.24, 901.40) um (36 cuts, 0.549 mA).
Metal5 straps of 2.5 um over the memories would give those arrays five rows of cuts instead of
four, which should bring them to about 85%, at the cost of a quarter instead of a fifth of Metal5
over the memories.

Bad input
---------

``signoff/own/spoil_strap.py`` copies the DEF with the 6 um strap that carries the highest current
of the run cut to a tenth of its width. On s1 that is the VDD TopMetal2 strap at y = 1800.44 um,
which carries 8.44 mA (1x) into the east ring. The check, with the same currents, failed::

    MISS TopMetal2 VDD at (2137.68, 1800.44) um: 10.544 mA over 0.60 um, 17.573 mA/um against 16 (stripe)
    MISS TopMetal2 VDD at (2128.08, 1800.44) um: 10.544 mA over 0.60 um, 17.573 mA/um against 16 (stripe)
    MISS TopMetal2 VDD at (2118.08, 1800.44) um: 10.544 mA over 0.60 um, 17.573 mA/um against 16 (stripe)
    MISS TopMetal2 VDD at (2106.58, 1800.44) um: 10.544 mA over 0.60 um, 17.573 mA/um against 16 (stripe)
    Grid current: FAIL (4 over the limit, 0 without drawn metal or via, 0 errors)

A TopMetal1 strap does not serve for the planted fault. On sign-off 4's results the strongest one
(x = 420 um) carries 3.26 mA, and at a tenth of its width its centre links reach 6.8 mA/um against
15. That copy failed only because the analysis' links on the via nodes, 2.1 um off the centre line,
lay on no metal any more (206 links).

The check also failed, with its reason, on a missing current file, on a current of ``nan``, on a
missing DEF, and with the pad LEF alone (56,699 links on no drawn metal). On sign-off 4's
results it gives the same picture, with the smallest grid margin 42.8% on the same rail.

Not checked
-----------

Limits at 125 C, which the kit does not give; the cells' own pin metal, which is listed but not
judged; the memories' and pads' inside; and dynamic and signal currents.
