Release 1.2
===========

The release was built from commit 166f300 in two clean clones, each into an empty build folder:
one ran ``make signoff`` and the other ``make atpg`` alone, which builds the flow it needs by
itself. The second started ten minutes after the first, so that the pattern simulations ran
mostly beside the own checks rather than beside sign-off. Nothing of the working tree's build
folder was used. In both clones the routed DEF and the final netlist came out byte for byte equal
to those of release 1.1, so the layout did not change. The release 1.1 runs that this release did
not repeat (``make signoff-release``, the hand-off check and the whole-die run of the kit's extra
DRC rules) stand for the same layout.

=================================== ============ =================================================
Step                                Wall time    Result
=================================== ============ =================================================
Flow, synthesis to filled GDS       3.2 min      DEF and netlist equal to release 1.1's
Hand-off views                      1.8 min      built before sign-off, for its rebuilt check
Sign-off, whole, 8 threads          18.9 min     SIGNOFF PASS, 30 passed
Own checks with bad-input runs      15.4 min     all pass, and every bad-input run failed as it
                                                 must
``make signoff`` in all             39.7 min     exit 0
``make atpg`` alone, clean clone    34.3 min     exit 0: flow 3.4 min, patterns 5.0 min, GDS and
                                                 extraction 4.8 min, simulations 19.5 min,
                                                 planted faults 1.2 min
=================================== ============ =================================================

Sign-off's last line, and its record check against the figures of sign-off 6::

    SIGNOFF PASS fll_chip: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s

The lock check has nothing to compare in a clone outside the project's own checkout, and prints
N/A there. The own checks gave the same lines as in release 1.1 (setup +0.702 ns and hold
+0.110 ns fast at sign-off, skew 0.268 ns at slow, grid current margin 42.8%, every timed netlist
run without a timing-check violation).

The lines of ``make atpg`` that decide it (run record "Scan test patterns: fault list, pattern
generation, STIL and simulation" gave the counts by class)::

    STIL: build/atpg/fll_chip.stil, 8 chains of 725, chain test and 553 patterns, 403484 cycles, 16.139 ms per die at 25 MHz
    Pattern simulation slow: PASS (chain test and 553 patterns in 7 runs, 2833842 bits compared, 403484 cycles)
    Pattern simulation fast: PASS (chain test and 553 patterns in 7 runs, 2833842 bits compared, 403484 cycles)
    Timing checks sim-slow-0 to sim-slow-6 and sim-fast-0 to sim-fast-6: PASS (no violation)
    Pattern simulation failed on the flipped run, as it must.
    Pattern simulation failed on the changed run, as it must.

The run's line of test coverage is left out here. It divided by all faults less the macro shadow,
which belongs in the denominator, so by the usual definition the run's counts give 95.9% test
coverage (run record "Scan test patterns: fault classes, chain test, reset and functional
patterns").

First attempt
-------------

The first release build, from commit 3c792ad, ran ``make atpg`` after ``make signoff`` in the same
clone and passed with the same figures and a byte-equal STIL file. A dry run of ``make atpg`` in a
checkout without a build then stopped at once::

    make: *** No rule to make target 'build/fll_chip/final.v', needed by 'build/atpg/model.txt'.  Stop.

The final stage writes ``final.v`` beside ``final.def``, but only ``final.def`` is a target of the
Makefile. Commit 166f300 makes the capture model depend on ``final.def`` and the extraction on the
database, GDS and synthesized netlist that sign-off reads, and the release was built again from
it.
