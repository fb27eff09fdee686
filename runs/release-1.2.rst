Release 1.2
===========

The release was built once from a clean clone of commit 3c792ad into an empty build folder, with
``make signoff`` and then ``make atpg`` on the same build. Nothing of the working tree's build
folder was used. The routed DEF and the final netlist came out byte for byte equal to those of
release 1.1, so the layout did not change and the release 1.1 runs that this release did not
repeat (``make signoff-release``, the hand-off check and the whole-die run of the kit's extra DRC
rules) stand for the same layout.

=================================== ============ =================================================
Step                                Wall time    Result
=================================== ============ =================================================
Flow, synthesis to filled GDS       2.9 min      DEF and netlist equal to release 1.1's
Hand-off views                      1.7 min      built before sign-off, for its rebuilt check
Sign-off, whole, 8 threads          18.4 min     SIGNOFF PASS, 30 passed
Own checks with bad-input runs      11.7 min     all pass, and every bad-input run failed as it
                                                 must
``make signoff`` in all             34.7 min     exit 0
``make atpg``                       27.7 min     every fault classed, 99.99% test coverage, 553
                                                 patterns pass from the STIL file at slow and
                                                 fast, both planted faults fail
=================================== ============ =================================================

Sign-off's last line, and its record check against the figures of sign-off 6::

    SIGNOFF PASS fll_chip: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s

The lock check has nothing to compare in a clone outside the project's own checkout, and prints
N/A there. The own checks gave the same lines as in release 1.1 (setup +0.702 ns and hold
+0.110 ns fast at sign-off, skew 0.268 ns at slow, grid current margin 42.8%, every timed netlist
run without a timing-check violation).

The lines of ``make atpg`` that decide it (run record "Scan test patterns: fault list, pattern
generation, STIL and simulation" gives the counts by class)::

    test coverage 99.99%, fault coverage 81.56% (collapsed)
    STIL: build/atpg/fll_chip.stil, 8 chains of 725, chain test and 553 patterns, 403484 cycles, 16.139 ms per die at 25 MHz
    Pattern simulation slow: PASS (chain test and 553 patterns in 7 runs, 2833842 bits compared, 403484 cycles)
    Pattern simulation fast: PASS (chain test and 553 patterns in 7 runs, 2833842 bits compared, 403484 cycles)
    Timing checks sim-slow-0 to sim-slow-6 and sim-fast-0 to sim-fast-6: PASS (no violation)
    Pattern simulation failed on the flipped run, as it must.
    Pattern simulation failed on the changed run, as it must.

Not repeated in this release: ``make signoff-release``, the hand-off check and the kit's extra DRC
rules over the whole die. Their release 1.1 results stand because the layout is the same byte for
byte.
