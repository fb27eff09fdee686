Revision B: space between the core ring's TopMetal2 lines
=========================================================

The core ring has a VDD and a VSS line, each 10 um wide, 8 um outside the core. On the north and
south sides both lines are on TopMetal2 and run side by side for 1,785 um. They were 4 um apart,
where the kit recommends 5 um beside a TopMetal2 line wider than 5 um on a run longer than 50 um
(rule TM2.bR, "SG13G2 Layout Rules", section 5.25). A DRC run of the release 3.1 GDS outside this
project reported the two places under that name::

    fll_chip64b:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of
    more than 50.0 um, is 5.0 um' at (1244.64, 350.44) in fll_chip, (1244.64, 2650.88) in fll_chip

Both points are the middle of the gap between the two lines. The release 3.1 layout, rebuilt from
a clean checkout of 4b0bd96 to the release 3.1 sums of its final DEF and netlist, has the south
lines at y 338.44 to 348.44 um and 352.44 to 362.44 um in its GDS, facing each other from x 352.08
to 2137.2 um.

Why sign-off passed it
----------------------

Sign-off's drc check runs the kit's KLayout deck, and the deck does run TM2.bR. It takes the
TopMetal2 shapes wider than 5 um and measures the space from all TopMetal2 to them, with KLayout's
default shielding. When both lines are wide, each line is in both inputs, and the wide copy's edge
on the near line lies on that line's own edge and shields the pair from the far one. So the rule
never fires on two wide lines, which is the case it is written for. The kit's TopMetal2 table run
alone on the release 3.1 GDS (``run_drc.py --table=topmetal2``, recommended rules on) reported no
violation in deep mode (52 s) and in flat mode (310 s). The same expression in KLayout's Python
module on the south ring found the pair once shielding was off, and none with it on.

The kit writes its other rules on space beside wide lines the same way: M1.e and M1.f on Metal1,
and Mn.e and Mn.f on Metal2 to Metal5. Their figures are 0.22 um beside a line over 0.3 um wide,
0.24 um beside one over 0.39 um, and 0.6 um beside one over 10 um, each on a run over 1 or 10 um.

The fix
-------

Revision B's layout settings space the ring's lines 5 um apart (``ring_spacing``), and the grid
stage reads them. The outer line moves 1 um outward, to 17.44 um from the pad cells. The released
layouts of 1.3, 2.1 and 2.2 keep their 4 um, and each still rebuilt to its recorded hashes at
3355a02 (``final.def: OK``, ``final.v: OK`` for ``fll_chip``, ``fll_chip64`` and
``fll_chip64_eco1``).

Sign-off of revision B now also runs an own deck, ``signoff/rules/wide_line_space.drc``, under
``[decks] own``. It checks M1.e, M1.f, M2.e to M5.f and TM2.bR with the kit's figures and without
shielding, and gives one marker per place, so its items read ``own/wide_line_space/RULE``. The
older parts' sign-off configurations do not run it, because their layouts break TM2.bR.

============================================== ======================= ====================
Final GDS (own deck, run with ``klayout -b``)  TM2.bR                  Other 10 rules
============================================== ======================= ====================
Revision B, release 3.1 (4b0bd96)              2                       0
Revision B, this layout (3355a02)              0                       0
Release 2.1 (``fll_chip64``)                   2                       0
Release 2.2 (``fll_chip64_eco1``)              2                       0
Release 1.3 (``fll_chip``, 48 channels)        2, at y 350.44 and      0
                                               2378.72 um
============================================== ======================= ====================

Each run took 126 to 143 s on one thread. The bad-input run of the deck was sign-off's own drc
check of revision B's configuration on the rebuilt release 2.1 layout, ``signoff run
signoff/fll_chip64b.toml --only drc -j 2 -D flow=build/fll_chip64`` (23 min), which failed with
the same places as the report above::

    FAIL  drc          4 of 5 items passed, 1367 s
            fail own/wide_line_space/TM2.bR: 2 of 'TM2.bR: min. space 5.0 um beside a line wider
            than 5.0 um, over a run of more than 50.0 um' at (1244.64, 350.44) in fll_chip,
            (1244.64, 2650.88) in fll_chip

The sign-off runs
-----------------

The grid is an early stage, so the whole layout was placed, routed and filled again. Builds of
3355a02 and its successors at 4, 6 and 8 threads all gave the same final DEF and netlist::

    02ab70ec9fb97e81dad8e9033eb67bef689711d68e4baa7d8870b24ad3776bab  final.def
    7075a39e63804b2ef61afcc892a9f4444bbe372ad2ca835824b61418052583d2  final.v

The new layout's Liberty views differ from the committed ones, so a first ``make signoff`` failed
its ``rebuilt`` check on the three ``.lib`` files (its LEF abstract was unchanged). The views were
committed from that build (2c3620c).

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 2c3620c (60 min): the 2.1 base
rebuilt to its hashes, and sign-off gave SIGNOFF PASS for revision B with 30 checks, among them
``drc`` (4 of 4 items, the own deck's among them: ``11 rules ran``), ``lvs`` (26 of 26),
``frozen`` (3 of 3) and ``rebuilt`` (8 of 8). Every own check passed and every bad-input run
failed as it must::

    Clock skew slow: PASS (skew 0.255 ns, insertion delay 2.418 ns)
    Fill timing: PASS, every slack positive in 24 runs
    Grid current: PASS (every grid segment and via array of VDD and VSS within the limits, smallest margin 39.9%; 0 segments on cells' own pins over)
    IR map: build/ir-report-fll_chip64b/VDD.png, 312 x 376 pixels of 8 um, red at 2% drop, worst 1.100%

=========================================== ==================== ====================
Figure                                      Release 3.1          This layout
=========================================== ==================== ====================
Setup at slow, func and mbist               +0.993 ns            +0.696 ns
Hold at slow / fast, worst of all modes     +0.314 / +0.098 ns   +0.125 / +0.019 ns
Power at 1x (sign-off)                      189.5 mW             189.1 mW
Static IR drop at 1.25x, VDD / VSS          1.107% / 0.986%      1.100% / 0.981%
Core clock skew / insertion, slow           0.337 / 2.696 ns     0.255 / 2.418 ns
Fill timing bounds, worst setup / hold      +0.822 / +0.091 ns   +0.560 / +0.026 ns
Grid current, smallest margin               39.2%                39.9%
BIST enables' bound, slow / fast            +3.082 / +4.442 ns   +3.236 / +4.496 ns
Placed cells                                53,244               53,400
Global-route congestion markers             199, no overflow     198, no overflow
Tree builder's levels, deepest sink         11, 10               11, 9
=========================================== ==================== ====================

The worst hold is now at fast, into ring macro 0's ``A_ADDR[2]``: the macro's clock pin comes
from a leaf of its own 0.10 ns after the launching flop's leaf, and the path has one hold buffer.
The flow's ECO stage saw +0.050 ns of hold before its repair, which keeps 0.08 ns in hand, and
+0.014 ns after it, once the touched nets were routed again. Revision B's aim of no worse than
+0.087 ns of hold at fast (release 2.2's figure) is therefore missed on this layout, while the
specification's hold at 50 ps of uncertainty holds. We did not lay it out again for it. The
insertion at slow, 2.418 ns, misses the aim of 2.4 ns by 18 ps.

``make signoff-release`` on that build afterwards (32 min): SIGNOFF PASS with the release bars, 31
checks, its ``record`` check finding the run's figures equal to the recorded ones (19 of 19
items). ``make bist-enable-timing``, ``make check-handoff``, ``make clock-levels`` and ``make
congestion-picture`` ran on the same build, and the integration notes' generated tables were
written from it. The congestion map of this layout is ``runs/fll_chip64b-congestion.png``.

``.ci/run`` from a clean clone of 2c3620c with an empty HOME passed in 25 min 30 s, beside the
release runs. Sign-off's mutant checks took 273 s (the ECO's patched copy), 294 s (the 2.1 base),
401 s (revision B) and 234 s (48 channels).

``make atpg THREADS=6 ATPG_RUNS=4`` from a clean checkout of ee51342, whose final DEF and netlist
are those above (exit 0 after 78 min): 713 capture patterns and 1 reset pattern, 589,986 cycles or
23.60 ms per die at 25 MHz, and the functional pattern's 5,117 cycles; test coverage 96.68% of the
collapsed faults and 96.98% of the uncollapsed ones (fault coverage 93.30% and 94.25%). Every
pattern passed at slow and at fast with SDF and no timing-check violation, the functional pattern
too (92,106 bits), and each planted fault failed as it must. The moved ``REVISION`` bit failed
pattern 473, which also detects the opposite stuck value of each of the eight bits::

    MISS pattern 473, cycle 391740: out_data[4] expected 0, got 1

Commit 865d798 changed only comments, in revision B's layout settings and in the own deck. Its
build in the release folder (``make gds final THREADS=8``) gave the sums above again, and sign-off's
drc check with that deck passed on it (``signoff run signoff/fll_chip64b.toml --only drc -j 8``
into its own folder, 4 of 4 items, 17 min).

The kit's extra rules
---------------------

``make drc-extra-rules`` ran on the build of a74cbc5 (``build/fll_chip64b``), whose final DEF and
netlist are those above and whose GDS equals the release run's record for record apart from time
stamps (``flow/gds_equal.py``: 18,211,122 records). Sign-off's drc check with the kit's extra rules
and the own deck passed, 4 of 4 items, in 81 min on two threads beside the release runs::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4457.56 seconds
    PASS  drc          4 of 4 items passed, 4871 s

The main deck's back end found the usual 813 Pad.fR markers inside the pad cells' black boxes,
which sign-off does not count.

What was not run
----------------

The own deck ran on the older parts' GDS by hand only, as above, and their two TM2.bR places each
stay on their dies. ``make signoff CONFIG=fll_chip64_eco1`` and ``make signoff CONFIG=fll_chip``
were not run again: their layouts rebuilt to the recorded hashes, and their sign-off
configurations did not change. A change of the ring alone on the routed release 3.1 database,
which would have kept that layout's timing and scan patterns, was not tried, and the hold at fast
was not repaired further on the new layout.
