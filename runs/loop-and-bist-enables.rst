Revision B: the loop's rest state and the BIST enables' bound
=============================================================

Two faults of revision B's first release layout (release 3.0) changed its RTL and constraints, so
revision B was laid out once more and signed off again. The older parts keep their sources and
layouts, and the BIST enables' path was timed on their final databases.

The loop stopped short of the tone
----------------------------------

The loop floored both of its steps, ``(e * ki) >>> 12`` and ``(e * kp) >>> 8``. With ``KI`` > 0 a
negative error moved ``rate`` by at least one unit, but a positive one only once ``e * ki`` reached
4096, so a positive error below 4096 / ``KI`` units stood for ever: up to 4 bins at the reset
``KI`` of 4 and 0.25 bins at 64.

We now keep ``rate`` in 2^-28 bin, so that it takes ``e * ki`` in full, with saturation at the
signed 32-bit range, and add ``rate'`` and ``16 * e * kp`` in that unit before one rounding to
nearest into ``freq`` (design specification, section "Frequency loop"). A first version rounded
the two steps apart. Its review (design review, rows L1 to L6) showed that at the reset gains
``e * kp`` then rounds to 0 for ``e`` in -2 to 1, and the loop near lock cycles for ever; with the
single rounding a model of the loop rests at ``e`` = 0 at the reset gains and from ``KP`` = 8 up.
The state word stays 64 bits, and the update interval and latency stay 550 and 628 cycles
(sign-off's bench).

The new runs ``pull_in`` and ``pull_in_ki0`` close the loop through the bench's correlator model on
channel 22, ``KP`` = 1024 and ``KI`` = 64 or 0, a tone 3.9 bins above 0, 1,500 epochs, and fail
when the residual reaches 0.02 bins from epoch 1,300 on. They run in a bench of their own in
sign-off's coverage and mutant checks, because the main bench holds the twelve runs that sign-off
allows.

========================================= ================== ==================
Run, worst residual from epoch 1,300 on   Floored RTL        New RTL
========================================= ================== ==================
``pull_in`` (``KI`` = 64)                 0.0742 bin, fails  0.0044 bin
``pull_in_ki0`` (``KI`` = 0)              0.0073 bin         0.0073 bin
========================================= ================== ==================

At ``KP`` = 1024 and ``KI`` = 0 the floored and the rounded proportional step are the same, so
``pull_in_ki0`` passes on both. Its check failed on a planted ramp of 150 units an epoch (0.160
bin), which a first-order loop can't follow. The ``errors`` run gained five epochs of tones at
+100.3 and -100.3 bins with ``KI`` = 0xFFFF, which drive ``rate`` into both limits and hold it
there. A copy of the RTL without the limit fails that run from the first limited update on.

The BIST enables had no bound
-----------------------------

The ``func`` and ``mbist`` constraints held the macros' ``A_BIST_EN`` and ``B_BIST_EN`` at 0 and 1
by case analysis, but no Liberty check of the macros depends on these pins, so the one-cycle path
from ``mbist`` to 17 pins was timed in no mode. Both modes now bound it to 5.36 ns from the flop's
clock pin: the period, less the setup uncertainty, the largest setup of the BIST pins (0.974 ns),
the skew limit and 0.35 ns of on-chip variation on both branches of the tree. The first layout of
these changes bounded the path to 6.31 ns with the launching clock's latency counted and none at
the macro, and read 0.018 ns of slack on bank 1's ``A_BIST_EN`` behind 4.169 ns of clock, pad
included::

    4.169    4.169   clock network delay (propagated)
    0.411    4.580 ^ u_core.u_mbist.two_port_bist_en$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...
    0.002    6.292 ^ u_core.u_fft.g_bank[1].u_bank.u_macro/A_BIST_EN
    6.310    6.310   max_delay
    0.018            slack (MET)

That bound charged the macro for a latency that its own clock shares, so it became a bound of the
data path alone with the skew and the variation taken off instead.

The sequencer also dropped the single-port enable at the edge at which the ring and loop macros
take the memory clear's last write, whose pins have hold times of up to 0.94 ns. It now drops an
enable at the edge after the one that takes the last operation, so the pin never changes at an
access edge and needs no hold bound. A check inside the chip fails the old sequencer at that write
in ``smoke`` and ``mbist``::

    BENCH FAIL smoke: BIST enable of port A at fll_tb.dut.u_core.u_ring.g_macro[0].u_ram.u_macro.u_bist_enable_check
    went from 1 to 0 after the BIST access at 2272.353 ns (2279.9 ns)

``make bist-enable-timing`` times the path on a final layout with sign-off's extraction model and,
for the parts whose mode files hold the pins constant, with the case analysis lifted and the bound
added. The last column is the enable's earliest fall less the hold requirement of the same port's
BIST write enable, which is what the old sequencer's fall had to meet:

====================================== ============ ============ ================ ============
Layout                                 Slack, slow  Slack, fast  Fall margin      Worst slew
====================================== ============ ============ ================ ============
Revision B, this layout                +3.082 ns    +4.442 ns    +0.313 ns        0.220 ns
Release 2.1 base and release 2.2 ECO   +2.993 ns    +4.406 ns    +0.027 ns        0.210 ns
48-channel part (release 1.3 layout)   +3.188 ns    +4.464 ns    +0.125 ns        0.218 ns
====================================== ============ ============ ================ ============

The older parts' figures come from their layouts rebuilt to the recorded hashes (``final.def:
OK``, ``final.v: OK``) at 76e65f4. Their fall margin is positive on every port, so their dies met
the hold side as well, but with 27 ps on ring macro 0 at release 2.1. Revision B's figures come
from the build of the clean-checkout sign-off run of 76e65f4, whose layout the release keeps.

The released parts' mode files
------------------------------

The older parts must keep their layouts, so their four mode files went into
``frozen/release-2.1/constraints`` and the flow, the own checks and sign-off read the mode files of
the configuration. The first rebuild of the 2.1 base from there missed its hashes. Synthesis reads
only in the SDC file's own folder, so ``source constraints/functional.tcl`` failed, which the
synthesis tool reports as a warning, and the base was synthesized for area alone (38,869 cells
against 39,391). Synthesis now may read ``constraints/``, and the build fails on that warning. The
three older parts then rebuilt to their hashes.

Layout runs
-----------

All three layouts start from revision B's settings and change only what the rows say.

========== ======================================== ========= ========= ========= =========
Run        Change                                   Setup     Hold fast Markers   Placed
========== ======================================== ========= ========= ========= =========
revb-4     loop with two roundings, enable bound    +0.018    +0.116    n/a       n/a
           6.31 ns with the launch latency
revb-5     bound of the data path, 5.72 ns          +0.691    +0.116    n/a       n/a
revb-6     single rounding, bound 5.36 ns           +0.993    +0.098    199       53,244
========== ======================================== ========= ========= ========= =========

The first two rows are the flow's own timing report at the ECO stage, the last sign-off's at slow
and fast in the pre-release run. Global route of revb-6 reports 199 markers against 337 at release
3.0, with no overflow. The worst setup path of revb-6 is no longer in FFT lane 1.

The pre-release sign-off
------------------------

``make signoff`` from a clean checkout of 76e65f4 failed three checks: ``rebuilt`` (the committed
views were release 3.0's), ``record`` (setup +0.993 against +0.663 ns recorded) and ``drc``::

    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
    800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1600.00) in fll_chip

The window from (1200, 1200) to (2000, 2000) um held 24.948% of Metal2, 335 um2 short. Revision B's
fill of Metal1 and Metal2 now keeps the kit's filler space of 0.42 um from the wiring instead of
0.5 um, which gives 25.591% of Metal2 and 36.00% of Metal1 in that window on the same layout (our
sum over the window, which gave the deck's 24.948% on the failing GDS). The older parts keep
0.5 um. Every other check passed, among them the frozen check against the rebuilt 2.1 layout (3 of
3 items), LVS (26 of 26), the slack check in every mode and corner (78 of 78) and the IR drop
(0.886%).

Three of the project's own checks failed in that run, all on one net. The repair had put an
inverter pair on the scan hop behind ``observe_ring6_t18_flop``, and both the observation check
(``Q drives rebuffer11311/A, not only the scan path``) and the netlist copy of the layout
equivalence (``rebuffer11311/A reads an observation flop``) followed the scan path through buffers
alone. Both now follow inverters as well. On the same build the observation check then passed and
still failed on its tap moved upstream, the final netlist proved equivalent register by register
and the copy with one gate changed did not. Every other own check passed.

The clock tree came out slower than release 3.0's: the own skew script reads 2.696 ns of insertion
and 0.337 ns of skew at slow (1.990 and 0.250 ns at release 3.0), still inside the specification's
3.5 and 0.6 ns. The deepest sink sits at level 10 and the builder counts 11 levels, against 11 and
12 at release 3.0, so the tree is one level shallower but its ungated flops arrive at 2.57 to
2.67 ns at the tree stage against 1.84 to 1.94 ns. We did not tune the tree in this work, so the
insertion aim of 2.4 ns, met at release 3.0, is missed here.

The release runs
----------------

``make signoff`` from a clean checkout of 8ad9df9 (exit 2 after 95 min), whose final DEF and
netlist equal those of 76e65f4: the 2.1 base rebuilt to its hashes, and sign-off gave SIGNOFF PASS
for revision B, 30 checks with the figures recorded, among them ``drc`` (3 of 3 items), ``lvs``
(26 of 26) and ``frozen`` (3 of 3). Its figures are those of the pre-release run above. Every own
check passed but the fill timing and its bad-input run, which stopped at::

    Metal2: 221.1 um2 of fill lie closer than 0.5 um to a signal wire, so the band misses them

since the density bound's band began at the old clearance. With the band starting at the
configuration's clearance (da0944e), both ran on the same build: every slack positive in 24 runs
(worst setup +0.822 ns on the extracted fill, worst hold +0.091 ns on the density bound), the bound
taken 20 times failed setup and the bound given as sign-off's failed the comparison.

``make atpg THREADS=6 ATPG_RUNS=4`` from a clean checkout of 76e65f4 (exit 0 after 178 min): 718
capture patterns and 1 reset pattern, 594,106 cycles or 23.76 ms per die at 25 MHz, test coverage
96.67% of the collapsed faults and 96.98% of the uncollapsed ones (fault coverage 93.29% and
94.24%). Every pattern passed at slow and at fast with SDF and no timing-check violation, the
functional pattern too (92,106 bits), and each planted fault failed as it must; the moved
``REVISION`` bit failed pattern 205, which also detects each bit's opposite stuck value::

    MISS pattern 205, cycle 170909: out_data[4] expected 0, got 1

``make signoff CONFIG=fll_chip`` from a clean checkout of 8ad9df9 rebuilt the 48-channel part to
its hashes and gave SIGNOFF PASS (30 checks) with every own check passing (exit 0 after 84 min).

The sign-off runs at b32e9f5
----------------------------

Since 8ad9df9 the commits changed the fill timing's density bound, its make rule and the documents,
and no input of the layout. Revision B and release 2.2 were signed off from clean checkouts of
b32e9f5 side by side (8 and 6 threads), and the 48-channel part after them. Revision B's final DEF
and netlist in that build have these SHA-256 sums::

    5f352c45ce52f27c4f16438af5ac0b0d25cfbd61880ab8e3bd1185a4fd47c436  final.def
    59173b55ac21036e1edffbb5de6c6d12ab87b37d948c9df21192525344b0b632  final.v


``make signoff SIGNOFF_FLAGS=--record`` (exit 0 after 114 min): the 2.1 base rebuilt to its hashes,
and sign-off gave SIGNOFF PASS for revision B, 30 checks, among them ``frozen`` (3 of 3 items),
``drc``, ``lvs`` (26 of 26), ``slack`` in every mode and corner and ``rebuilt`` (8 of 8 committed
views equal to the build's). The 17 figures it wrote into ``runs/signoff.csv`` equal those already
recorded there. Every own check passed and every bad-input run failed as it must, the fill timing
among them::

    Fill timing: PASS, every slack positive in 24 runs
    Clock skew slow: PASS (skew 0.337 ns, insertion delay 2.696 ns)
    IR map: build/ir-report-fll_chip64b/VDD.png, 312 x 376 pixels of 8 um, red at 2% drop, worst 1.107%
    Observation taps: PASS

``make signoff-release`` on that build afterwards (53 min): SIGNOFF PASS with the release bars, 31
checks, its ``record`` check finding the run's figures equal to the recorded ones (19 of 19
items).

``make signoff CONFIG=fll_chip64_eco1 SIGNOFF_FLAGS=--record`` (exit 0 after 175 min): the 2.1
base rebuilt to its hashes and gave SIGNOFF PASS (29 checks; its ``frozen`` check has nothing to
compare), ECO 1 on it rebuilt to the release 2.2 hashes and gave SIGNOFF PASS (30 checks), and
every own check of the ECO passed, with each bad-input run failing as it must, the ECO script's
stop on a full clock leaf and the hash check on a moved cell among them. Both wrote the figures
already recorded: setup +0.670 ns, hold +0.295 ns at slow and +0.087 ns at fast, skew 0.243 ns and
insertion 2.874 ns at slow (own skew script), grid current margin 35.7%.

``make signoff CONFIG=fll_chip`` from a clean checkout of b32e9f5 (exit 0 after 75 min, 6 threads):
the 48-channel part rebuilt to the release 1.3 hashes, SIGNOFF PASS (30 checks), and every own
check passed with each bad-input run failing as it must, its mutant runs among them.

``.ci/run`` from a clean clone of b32e9f5 with an empty HOME passed in 40 min 18 s, beside a
6-thread ``make signoff CONFIG=fll_chip``. Sign-off's function checks ran for the ECO's patched
copy, the 2.1 base, revision B and the 48-channel part in turn, and their mutant checks took 481,
438, 603 and 362 s. CI thus misses its aim of 20 minutes.

What was not run
----------------

The kit's extra DRC rules were not run over revision B's layout.
