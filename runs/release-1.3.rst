Release 1.3
===========

The release was built from commit bc327d8 in two clean clones, each into an empty build folder:
one ran ``make atpg THREADS=8 ATPG_RUNS=6`` alone, which builds the flow it needs by itself, and
the other ran ``make signoff``. Both started together. Nothing of the working tree's build folder
was used. In both clones the routed DEF and the final netlist came out byte for byte equal to
those of release 1.2 (and so of release 1.1)::

    901f126eca75776e27a146af1dda4973a4b812393b94ea113fa3a0baebb8040c  build/fll_chip/final.def
    028c2f14ffb5e711828cee7681ac7e88c80373026fe92b661eae8b45261fd37a  build/fll_chip/final.v

The layout did not change, so ``make signoff`` need not have been repeated for this release. It was
run all the same, because this commit also holds the flow's configuration settings for the
64-channel derivative, and it shows that the released configuration still builds and signs off as
before. The release 1.1 runs that this release did not repeat (``make signoff-release``, the
hand-off check and the whole-die run of the kit's extra DRC rules) stand for the same layout.

=================================== ============ =================================================
Step                                Wall time    Result
=================================== ============ =================================================
``make signoff`` in all             31.0 min     exit 0, SIGNOFF PASS, every own check passed and
                                                 every bad-input run failed as it must
``make atpg`` alone, clean clone    36.5 min     exit 0
=================================== ============ =================================================

Sign-off's last line, and its record check against the figures of sign-off 6::

    SIGNOFF PASS fll_chip: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s

Its figures equal release 1.2's: setup +0.702 ns (func and mbist at slow), +20.456 ns (scan),
hold +0.276 ns at slow and +0.110 ns at fast, 165.0 mW, 47,520 placed cells.

The lines of ``make atpg`` that decide it (run record "Scan test patterns: fault classes, chain
test, reset and functional patterns" gives the counts by class)::

    test coverage 95.83%, fault coverage 92.36% (collapsed)
    test coverage 94.62%, fault coverage 91.84% (uncollapsed)
    STIL: build/atpg/fll_chip.stil, 8 chains of 725, chain test and 583 patterns (1 of them reset patterns), 425297 cycles, 17.012 ms per die at 25 MHz; functional pattern 1459 cycles
    Pattern simulation slow: PASS (chain test and 583 patterns in 6 runs, 2987948 bits compared, 425297 cycles)
    Pattern simulation fast: PASS (chain test and 583 patterns in 6 runs, 2987948 bits compared, 425297 cycles)
    functional-slow: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    functional-fast: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    Timing checks of all 14 runs: PASS (no violation)
    Pattern simulation failed on the flipped run, as it must.
    Pattern simulation failed on the changed run, as it must.
    Functional pattern simulation failed on the flipped result beat, as it must.
    Compaction check failed on the shortened set, as it must.
    Chain test check failed without chain 3's strobes, as it must.

The generator's patterns and counts equal those of the first build from a5d92f8 (582 capture
patterns, the same classes), and the STIL file is byte for byte the same.

A first release build, from commit a5d92f8, made the same patterns and passed every simulation,
but its report of the pattern runs still looked for the testbench's older PASS line and failed
``make atpg``. Commit bc327d8 corrects the report, and the release was built again from it.
