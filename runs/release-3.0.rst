Release 3.0
===========

Release 3.0 is revision B of the 64-channel part, configuration ``fll_chip64b`` (plan, section
"Revision B: all-layer respin of the 64-channel part"). The sign-off runs were built from commit
b564af8, each in its own clean clone into an empty build folder, started together on one machine:
``make signoff`` (revision B, the new default), ``make signoff CONFIG=fll_chip64_eco1`` and ``make
signoff CONFIG=fll_chip``. The scan patterns were made from commit 83a3702, which differs from
b564af8 only in ``atpg/`` (the 2.2 functional pattern's two new steps and the planted revision bit),
so its layouts are those of b564af8: ``make atpg THREADS=3 ATPG_RUNS=3`` for revision B and the
same with ``CONFIG=fll_chip64_eco1``, each in a clean clone. Nothing of the working tree's build
folder was used, but for the kit's extra DRC rules (below).

First attempt
-------------

The first ``make signoff`` of revision B stopped with exit 2 after 48 minutes. With five runs side
by side, the machine ran out of memory, and the kernel killed sign-off's own process during its
DRC and LVS (``Out of memory: Killed process ... (python3) ... anon-rss:8774660kB``). The project's
own checks that read sign-off's report then failed for want of it (``own-ir``, ``grid-current``,
``fill-timing`` and their bad-input runs: ``No such file or directory:
'build/signoff/fll_chip64b/report.json'``), while the scan, four-state, BIST and timed simulations
had passed. Every check that sign-off had finished before it was killed passed. ``make signoff``
was run again from a fresh clone of the same commit, and the kit's extra DRC run was marked to be
the first one the kernel kills if memory ran short again.

Runs
----

=========================================== ============ ==========================================
Step                                        Wall time    Result
=========================================== ============ ==========================================
``make signoff``, first attempt             48 min       exit 2: sign-off's process killed for want
                                                         of memory during DRC and LVS (above)
``make signoff`` (revision B)               104 min      exit 0, SIGNOFF PASS for ``fll_chip64b``
                                                         (31 checks) after the 2.1 layout rebuilt
                                                         to its hashes; every own check passed and
                                                         every bad-input run failed as it must
``make signoff CONFIG=fll_chip64_eco1``     164 min      exit 0, SIGNOFF PASS for ``fll_chip64``
                                                         (30 checks) and ``fll_chip64_eco1`` (31),
                                                         both rebuilt to their hashes; every own
                                                         check passed and every bad-input run
                                                         failed as it must
``make signoff CONFIG=fll_chip``            68 min       exit 0, SIGNOFF PASS (30 checks), rebuilt
                                                         to the release 1.3 hashes, every own check
                                                         passed and every bad-input run failed as
                                                         it must, the mutant runs among them
``make signoff-release`` (revision B)       54 min       exit 0, SIGNOFF PASS with the release bars
                                                         (31 checks), nothing open
``make check-handoff check-handoff-bad``    about 6 min  exit 0; the abstract without ``spi_miso``
                                                         failed as it must
``make atpg`` (revision B, 83a3702)         not ended    generation and fault simulation done, the
                                                         functional pattern passed at slow and
                                                         fast, the STIL simulations still running
                                                         at this record
``make atpg CONFIG=fll_chip64_eco1``        not ended    as above
Extra DRC rules, pre-release GDS            144 min      PASS (drc 3 of 3 items), no marker outside
                                                         the kit's black boxes
=========================================== ============ ==========================================

``make signoff-release`` was started on the revision B build once its sign-off had passed, while
``make signoff`` went on with the project's own checks in the same clone; the two read the same
build and write to folders of their own.

The layouts
-----------

Revision B's final DEF and netlist equal those of the pre-release run (revb-3 in the run table,
whose figures and hand-off views were committed at 3df1c98) byte for byte::

    9a6c5437023266884c0c9932620084b91fd064462783bbab9fecbba74c7dbde9  build/fll_chip64b/final.def
    80d8310961576bd8c0da4127bc1481a83999ee26df8291773c21f83185810f92  build/fll_chip64b/final.v

The older parts rebuilt to their recorded hashes in every run that built them (``final.def: OK``,
``final.v: OK`` of ``make release-hashes``), and each ``release-hashes-bad`` failed on its DEF
with one cell moved, as it must::

    final.def: FAILED
    final.v: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    The hash check failed on a final DEF with one cell moved, as it must.

Revision B's GDS of the release run equals the pre-release one record for record, time stamps aside
(``flow/gds_equal.py``: 18,121,415 records), so the kit's extra DRC rules, run over the whole
pre-release GDS (``signoff run signoff/fll_chip64b_extra_rules.toml -D flow=build/cand2 --only drc
-j 2``, the command of ``make drc-extra-rules`` on the pre-release folder, 144 min beside the
release runs), stand for it: PASS, no marker outside the kit's black boxes, where the 813 markers
of the bond pads meeting their I/O cells are not counted.

Sign-off of revision B
----------------------

Sign-off passed every check of revision B (lock and levels not applicable, no fault listed). Its
frozen check compared the final layout with the release 2.1 final layout rebuilt in the same run
and kept pins, pin order and outline (3 of 3 items). The rebuilt check found the committed views
equal to the built ones (8 of 8), and the record check the figures within 2% of the pre-release
run. The figures of the run: setup +0.663 ns at slow in func and mbist, +21.363 ns in the scan
modes, hold +0.303 ns at slow and +0.099 ns at fast (worst of every mode, the scan modes' chain
hops into and out of the observation flops among them), clock-pin slew 101.1 ps at typical,
188.9 mW at the power-virus workload (11.65 mW of it in the clock network), IR drop 0.883%,
utilization 52.8%, 52,823 placed cells and 865,356 um2 of cell area.

The project's own checks on the final netlist, DEF and GDS: scan shift at slow and fast (8 of 8 chains, 6,558 flops), four-state, BIST with each of 13 faulty macros found alone, timed runs without a timing-check violation, skew (0.250 ns and 1.990 ns at slow, 0.115 and 0.856 ns at fast), the floorplan and keep-out checks, pad antennas (worst margin 2.06x), the mutant proof, equivalence of the final netlist, grid current (smallest margin 30.5%), the IR report (VDD 1.104%, VSS 0.974%), fill timing (+0.604 ns setup and +0.101 ns hold, worst of two bounds) and the observation taps (2,431 pins on 1,469 nets, 307 trees) passed, each bad-input run failing as it must.

Before and after against release 2.2
------------------------------------

Revision B from this run, release 2.2 from its own release run (run record "Release 2.2"):

================================== =================== ===================
Figure                             Release 2.2         Revision B
================================== =================== ===================
Setup, func and mbist, slow        +0.670 ns           +0.663 ns
Hold at fast, every mode           +0.087 ns           +0.099 ns
Hold at slow                       +0.295 ns           +0.303 ns
Skew at slow / fast (own script)   0.243 / 0.175 ns    0.250 / 0.115 ns
Insertion at slow (own script)     2.874 ns            1.990 ns
Tree levels (builder / walk)       12 / 10            12 / 11
Clock power                        12.21 mW (2.1 base  11.65 mW
                                   in this release)
Total power, power virus           189.0 mW            188.9 mW
IR drop VDD / VSS (own report)     1.103% / 0.976%     1.104% / 0.974%
Global-route markers               770                 337
Placed cells                       53,228              52,823
Test coverage, collapsed /         96.63% / 96.90%     96.48% / 96.77%
uncollapsed
================================== =================== ===================

The first revision B layout, with the release 2.1 settings, read +0.685 ns of setup and +0.059 ns
of hold at fast in sign-off (run table, revb-1), and its test-mode enable to the observation gates
broke the slew limit (3.84 ns). The gates' own tree and the bank channel's cap bought 40 ps of hold
and cost 22 ps of setup; the ECO stage's drive on the enable cleared the slew.

Test patterns
-------------

Revision B's patterns (``make atpg`` from 83a3702): 708 capture patterns, 1 reset pattern, the
chain test and the functional pattern, 584,444 cycles or 23.38 ms per die at 25 MHz. Test
coverage is 96.48% of the collapsed faults and 96.77% of the uncollapsed ones (fault coverage
93.11% and 94.04%), against 96.63% and 96.90% for release 2.2. No flop is off the chains, so the
class of functional non-scan flops is empty. Each ``REVISION`` bit's loaded tie output stuck at the
opposite value is detected (pattern 143 for all eight, from ``classes.txt``)::

    \u_core.u_spi_regs.g_revision[5].u_tie.u_high/L_HI stuck-at 0 -> _57985_/A 0 5 detected pattern 143
    \u_core.u_spi_regs.g_revision[0].u_tie.u_low/L_LO stuck-at 1 -> _57683_/A2 1 2 detected pattern 143

A tie output stuck at its own value is tied, and the open output of each pair is an unused output,
both out of the denominator by the usual rule.

The 2.2 part's patterns keep 96.63% and 96.90%. Its functional pattern, now with the core reset
and the frame of zero subsums, is 5,117 cycles, and its fault simulation credits all of the hold
register's classes, where release 2.2 left two::

    functional flops off the chains (spare_5_4_flop_a): 22 classes (31 uncollapsed) need their value,
    22 fault simulated in the functional pattern, 22 detected (31 uncollapsed), 0 undetected
    302 165509 spare_5_4_flop_a/RESET_B 0 detected in cycle 604 on spi_miso
    303 165510 spare_5_4_flop_a/RESET_B 1 detected in cycle 3926 on spi_miso

Release 2.2's line was 20 of 22, with ``RESET_B`` stuck at 1 and the zero-window input of the hold's
OR stuck at 0 undetected. The functional pattern passed at slow and fast with SDF on both netlists
(``Pattern functional_link: PASS (92106 bits compared, 5117 cycles)``).

What was not run or not met
---------------------------

- The STIL simulations of the capture patterns on both timed netlists, and the planted-fault runs
  of ``make atpg`` after them (``atpg-revision-bad`` among them), had not ended when this record
  was written; the session that ran them ended first. They are open.
- On the first revision B layout (revb-1) a whole ``make atpg`` from the same ``atpg/`` had ended
  with exit 0 in 224 min: every pattern passed at slow and fast with SDF (4,045,404 bits, 579,512
  cycles, no timing-check violation), and ``atpg-revision-bad`` failed pattern 128 on the moved bit
  (``MISS pattern 128, cycle 107144: out_data[3] expected 0, got 1``), as it must. That layout had
  lost the open tie cells of bits 0 and 3 in placement, before the layout held the pairs
  (``revision_tie_group``); the release layout has all sixteen.
- CI was last timed on commit 0763ecf (19 min 53 s), before the layout settings of revision B;
  the release commit adds no CI step.
- The extra DRC ran on the pre-release GDS, which equals the release GDS record for record.
- The clock tree's level aim and the +0.670 ns setup aim are missed, as the README says.
