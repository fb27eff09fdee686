Sign-off 4: route 4 with the denser fill
========================================

Sign-off 4 ran on route 4 as rebuilt at commit afbe02a: the layout of sign-off 3 with the ECO's
0.08 ns hold margin and the denser fill. It took 17 minutes on 8 threads.

Verdict: FAIL only because the DRC's pending row had nothing left under it (the row was removed in
e311349). Every check passed except two::

    OPEN  routing   top_layer: 44 nets above Metal5: clk on TopMetal2 at 1187.000 105.000 um, ...
    OPEN  record    runs/signoff.csv has no row for fll_chip: run once with --record, and commit it

The top-layer item stays open with a 'tool:' reason. It counts the bond pads of the 44 signal pads,
which are the chip's ports, on TopMetal2 by the pad cells' own layout, as signal nets above
Metal5. No wire of a signal net lies above Metal5, which the floorplan check of the final DEF holds
(it failed, as it must, on a copy with one signal wire moved to TopMetal1).

Closure by class, from sign-off 2 to sign-off 4:

=============================== ================================== ==============================
Class                           Cause and fix                      Result in sign-off 4
=============================== ================================== ==============================
Netlist checks                  never ran on a readable netlist    gatesim 24/24, equiv, rtl,
                                before; they passed once it was    structure pass
Equivalence in CI               x from out-of-range table reads    both steps equivalent in
                                could not pair; two steps, x as    about 12 s (run record
                                don't-care                         "Equivalence of the CI netlist")
Crossings                       no list; synthesis folded rst_n    22 of 22 items
                                into the reset selects; kit mux
                                cells and a list by scheme
Clock trees                     500 ps slew aim; 160 ps now        slew 102 ps (typ), skew
                                                                   0.22 ns, latency 1.96 ns
Timing, every mode              func repaired alone; scenes of     setup +1.051 ns, hold
                                all four modes in every stage      +0.066 ns, worst of all modes
Electrical                      one scan-enable leaf across a      37 of 37 items
                                bank; banded grouping
Routing, antennas, parasitics   already clean on route 3           pass (top layer: tool row)
DRC                             seal ring drawn rotated; fill too  0 markers
                                thin
LVS                             the rotated seal ring shorted the  26 of 26 items
                                north pad row's rails
Power and IR                    measured first on route 3          163.5 mW, 0.766% at 1x
                                                                   (limit 1.6%)
Own checks, final netlist       run on placed netlists only        see the release record
=============================== ================================== ==============================

Figures of this run: die 6,793,643 um2 (goal 6,800,000), utilization 51.2% by sign-off's
definition and 54.7% by the plan's, 45,951 placed cells (cell area 743,596 um2), 37,570
synthesized cells, 2.89 m of signal wire, bench update interval 550 and latency 628 cycles.

The hand-off views of this layout, timed as sign-off times them, gave the same setup and hold in
all 16 mode and corner pairs, to the picosecond (``make check-handoff`` against this run).
