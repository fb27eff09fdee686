Timing with the metal fill
==========================

The final GDS carries the metal fill of the record "Fill to the kit's density rules". Its boxes keep
0.5 um from every shape of their layer, so on Metal2 to Metal5 they sit beside the signal wires at
that spacing, and they lie over and under the wires of the neighbouring layers. Sign-off extracts
the final DEF, which holds no fill, so none of its slacks carry the fill's load. We bounded that
load in two ways and timed all four modes at slow and fast with each.

Unless noted, every figure below comes from sign-off run s1 (``build/signoff/s1``, the layout of
commit ec5aa17 as built in ``build/s1``, recorded in "Sign-off 5: spare cells and one Liberty")
and its filled GDS, through ``make fill-timing``. The scripts are ``signoff/own/fill_bound.py``,
``signoff/own/fill_extract.tcl`` and ``signoff/own/fill_timing.tcl``.

Fill in the extraction
----------------------

We first tried to let the extractor read the fill, on a copy of sign-off's database. Brought in as
DEF fill (``dbFill``, by the extraction script below with ``odb::dbFill_create`` in place of the
special wires), 23,429 boxes of a 300 um window of the sign-off 4 layout changed nothing, and the
SPEF came out the same as without them. OpenRCX passes over fill. Brought in as special wires
of VSS, the same boxes were extracted, and each counts as a grounded neighbour. Grounded fill is the
safe side for setup, because real fill floats and loads a wire through its own small capacitance
to ground.

So ``fill_extract.tcl`` adds all 1,140,383 fill boxes of Metal1 to TopMetal2 to VSS and extracts
with sign-off's rules and settings. The same script without the boxes gives sign-off's SPEF line
for line, apart from the date and the corner's unit, so the two differ by the fill alone. The
corner copies take sign-off's units (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast). The
extraction with the fill takes 2.5 minutes, against 17 s without it.

The fill adds 34.49 pF to the 468.68 pF of the 47,467 signal nets (7.4%, before the corner
factors). The largest gain on one net is 82.6 fF. 224 nets lose at most 0.04 fF each, where the
fill takes over part of their coupling to other signal nets.

Bound from the fill's density
-----------------------------

The second way follows the rules by hand. For each routing layer we measured the fill density in a
band beside the signal wires of sign-off's DEF, from 0.5 to 1.0 um off the wire edge. No fill lies
closer than 0.5 um (0 um2 found on every layer).

Each row of a table in the extraction rules gives a spacing to the neighbour, the coupling to it,
the rest of that side's capacitance and a resistance, for one side of a wire of minimum width. In
this file the coupling column is zero beyond the minimum spacing. The neighbour then shows only in
the third column, which is the side's capacitance with the neighbour counted as ground. For
example, "Metal 3 OVER 0" gives 8.39e-05 pF/um at 0.42 um and 3.90e-05 pF/um at 2.52 um, where the
neighbour no longer counts. A grounded neighbour at 0.42 um thus adds 0.0449 fF/um to that side.
We read the row at 0.42 um, the largest spacing not above 0.5 um (the next is 0.525 um), which
overstates the load at 0.5 um. Of all the layer's OVER and UNDER tables we kept the worst, and the
worst was "OVER 0" on every layer from Metal2 up, a wire with nothing below it.

With fill grounded on both sides, c_fill = 2 x density x load per side:

======== ============ ========== ============ ======= ====================== ========== ==========
Layer    Signal wire  Band       Fill in band Density Rules entry            Load, side c_fill
         (mm)         (mm2)      (mm2)                                       (fF/um)    (fF/um)
======== ============ ========== ============ ======= ====================== ========== ==========
Metal1   0            0          0            none    Metal 1 UNDER 7, 0.45  0.0311     0
Metal2   634.0        0.3685     0.0240       0.065   Metal 2 OVER 0, 0.42   0.0435     0.0057
Metal3   1000.6       0.3085     0.0195       0.063   Metal 3 OVER 0, 0.42   0.0449     0.0057
Metal4   664.7        0.2661     0.0240       0.090   Metal 4 OVER 0, 0.42   0.0460     0.0083
Metal5   796.6        0.2688     0.0209       0.078   Metal 5 OVER 0, 0.42   0.0468     0.0073
======== ============ ========== ============ ======= ====================== ========== ==========

The router wires signals on Metal2 to Metal5 only, so Metal1 adds nothing. ``fill_bound.py`` writes
a copy of sign-off's SPEF at slow and at fast in which every net gains its length on each layer
times c_fill as ground capacitance, spread over its nodes in proportion to their ground
capacitance. That adds 20.59 pF (4.4%), which the files' corner factors turn into 23.06 pF at slow
and 18.12 pF at fast, as they do for every other capacitance.

The two against each other
--------------------------

The density bound adds less than the extraction, and it is not a bound net by net. 25,962 of the
47,467 nets gain more in the extraction, and the extraction's gain is 0.14, 1.13, 2.88 and 5.06
times the bound's at the 10th, 50th, 90th and 99th percentile of nets. The density bound leaves out
the fill over and under a wire (16% of the Metal2 wire area runs over or under fill, 28% of
Metal3, 31% of Metal4 and 37% of Metal5) and the fill beyond the band. It also gives every wire of
a layer the same density, while wires in the pad ring and beside the keep-out see far more fill
than those in the core. In the dense core the bound is the larger of the two, which is why it
costs the worst FFT path more. We therefore timed both and judge the lower slack of each mode and
corner.

Timing
------

``fill_timing.tcl`` times one mode at one corner in OpenROAD with sign-off's settings, as read from
the run's report and logs: sign-off's ``final.odb``; the platform's standard cells, the kit's pads
and two-port memory, and sign-off's own mended copy of the single-port memory's Liberty (one pin's
``max_capacitance`` is given there in farads); the mode's SDC with the tree built, so every clock
is propagated and the constraints' 5% derates apply; on-chip variation; recovery, removal and
clock-gating checks; and the SPEF read after the SDC. The 24 runs (three SPEFs, four modes, two
corners) go four at a time on one thread each and take 2 minutes, and the whole target about 5
minutes. A run fails if its setup or hold slack is not positive, and a run on sign-off's SPEF also
fails if it differs from sign-off's report by more than 5 ps. In every run, sign-off's SPEF
included, 988 drivers have no parasitics: the spare cells' open outputs and the ports, which meet
their pads without a router wire.

On sign-off's SPEF every one of the 16 figures matched ``report.json`` within 0.001 ps (setup at
fast in both scan modes +0.001 ps, all others 0.000 ps). Worst slacks, in ns:

============ ====== ========= ========= ========= ========= ========= =========
Mode         Corner Setup     Setup     Setup     Hold      Hold      Hold
                    sign-off  density   extracted sign-off  density   extracted
============ ====== ========= ========= ========= ========= ========= =========
func         slow   0.7021    0.6379    0.6574    0.2761    0.2808    0.2881
func         fast   4.6391    4.6299    4.6212    0.1098    0.1096    0.1085
mbist        slow   0.7021    0.6379    0.6574    0.2761    0.2808    0.2881
mbist        fast   4.6391    4.6299    4.6212    0.1098    0.1096    0.1085
scan_shift   slow   20.4565   20.3737   20.2691   0.2761    0.2808    0.2882
scan_shift   fast   25.8671   25.8388   25.8000   0.1099    0.1096    0.1085
scan_capture slow   20.4567   20.3740   20.2693   0.2761    0.2808    0.2881
scan_capture fast   25.8671   25.8388   25.8000   0.1098    0.1096    0.1085
============ ====== ========= ========= ========= ========= ========= =========

With the fill, setup is at least +0.638 ns (func and mbist at slow, density bound, 64 ps below
sign-off) and hold at least +0.1085 ns (every mode at fast, extraction). The worst setup path
stays in the FFT, from ``u_fft.u_lane0.square_b`` to ``sq_mag0[25]`` in sign-off and under the
density bound, and from ``u_fft.u_lane1.diff_re_a[6]`` to ``p0_high[22]`` under the extraction.

Hold rises at slow, by 4.7 ps under the density bound and 12 ps under the extraction, because on
the worst path there (``u_ring.write_word[12]`` into the memory ``g_macro[0]``) the launch clock
branch and the data path gain more delay than the capture branch. At fast it falls a little
instead, by up to 0.3 and 1.4 ps, so hold without the fill is not always the lower figure. The
worst hold path with the extracted fill runs from ``u_ring.g_macro[4].write_request`` to its
memory's ``A_REN`` (in sign-off the worst, at 0.1098 ns, ends at ``g_macro[3]``):

======================================= ============ ============
Hold, func at fast (ns)                 Sign-off     Extracted
======================================= ============ ============
Data arrival at ``A_REN``               1.4234       1.4746
Clock at ``A_CLK``                      1.1845       1.2399
Common-path credit                      -0.1243      -0.1292
Memory's hold time                      0.2031       0.2053
Slack                                   0.1101       0.1085
======================================= ============ ============

The clock reaches the memory's pin 55 ps later, and the common-path credit takes back 5 ps of
that. The slower clock edge lengthens the memory's hold time by 2 ps. Against 51 ps more on the
launch side, slack falls by 1.6 ps. The slack table therefore gives hold both with and without the
fill, and the verdict takes the lower.

Bad inputs
----------

``make fill-timing-bad`` writes the density bound at 20 times c_fill (411.84 pF added, 461.26 pF at
slow) and times func at slow with it::

    Fill timing func slow bad: setup -1.3338 ns, hold 0.1577 ns
    Fill timing func slow bad: FAIL (setup slack -1.3338326376490628 ns)

The same SPEF given as sign-off's fails the comparison with sign-off's report (setup -2035.9 ps,
hold -118.3 ps off). Note that hold at slow fell from 0.276 to 0.158 ns under that load, another
sign that hold does not grow with the load everywhere.

Not checked
-----------

The extraction grounds every fill box. Floating fill loads a wire less, but it can also couple two
signal nets through one box, which neither sign-off nor these runs time. The cells' own pins next
to Metal1 fill are in neither figure, since their capacitance comes from Liberty. Both figures rest
on the extraction rules' values, and no field solver was run. The typical corner was not timed.
