Scan test patterns: fault list, pattern generation, STIL and simulation
========================================================================

We generated stuck-at patterns for scan capture on the final netlist, wrote them as a STIL file and
simulated that file on the final netlist at slow and fast. The figures below come from the release
1.2 run, ``make atpg`` alone from a clean checkout of commit 166f300 (run record "Release 1.2"),
whose final netlist is byte for byte that of release 1.1. Capture follows
the scan capture constraints (``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` = 1). The capture model,
the fault classes, the STIL view and its testbench are described in the scripts' README (Scan test
patterns).

Model and fault list
--------------------

The model has 246,059 primitive gates, 5,820 sources (5,800 scan flops and 20 free inputs) and
5,818 observe points (5,800 captures and 18 outputs). The chains trace as 8 of 725 flops from
``in_data[i]`` to ``out_data[i]``, none of them inverting. Clock gates and test clock muxes were
followed for every scan flop.

====================================================== ===========
Faults                                                 Count
====================================================== ===========
Stuck-at 0 and 1 on every cell pin, before collapsing  330,026
of these on the clock network (outside the model)      16,372
Classes after collapsing                               198,133
====================================================== ===========

Results
-------

=============================================== =========== ============
Class                                           Collapsed   Uncollapsed
=============================================== =========== ============
Detected                                        161,602     263,655
Untestable, blocked by the test-mode constants  23,446      27,057
Untestable, macro or spare flop shadow          6,816       15,179
Untestable, tied                                4,744       5,593
Untestable, unused output                       1,232       1,773
Untestable, redundant (SAT proof)               269         332
Aborted at 20,000 conflicts                     24          65
Clock network, not modelled                     (none)      16,372
=============================================== =========== ============

============================================= =====================================
Figure                                        Value
============================================= =====================================
Test coverage, collapsed                      99.99% (aim 95%)
Fault coverage, collapsed                     81.56%
Test coverage, uncollapsed, clock undetected  94.13%
Fault coverage, uncollapsed                   79.89%
Patterns                                      553 and the chain test (127 random,
                                              456 from the solver, 583 before
                                              compaction)
Cycles per die                                403,484 (1 setup, 555 loads of 726
                                              cycles, 553 captures)
Test time per die at 25 MHz                   16.14 ms
============================================= =====================================

Every collapsed fault is listed with its class, and a detected one with its pattern, in
``build/atpg/classes.txt``. Test coverage is detected over all faults less the proved untestable
ones. The uncollapsed figure counts the clock-network faults as undetected, because the capture
model leaves them out. Most of them stop a shift, so the chain test should find them, but the
shift is not fault simulated.

The aim is met. The macros' shadow is still the largest class
that a design change could recover: 6,816 classes (15,179 faults), of which 2,895 the solver
could detect only with chosen macro output values. Observation flops on the macro inputs, or a
test-mode bypass that sends each macro's write data and address to its read-data capture
registers, would make most of them testable. We propose that for a later release and have not
reclassified those faults. Of the 23,446 blocked classes, 16,778 sit on ``SCD`` and ``SCE`` pins,
the scan path that capture can't see and that the chain test exercises, and 4,233 on ``RESET_B``
pins, whose stuck-at 1 only a pattern that pulses ``rst_n`` can find.

Pattern count
-------------

The first run (commit 5ac78c6) kept 1,486 random patterns, and the solver's answers set every
source of their cones, so they merged only when fully compatible. The generator now stops random
patterns after two blocks of 64, lets the solver leave sources at X, takes the faults in a seeded
random order, and solves a fault again under an open pattern's bits before it opens a new one
(the scripts' README, "How it works").

============================== ================ ================
Figure                         Commit 5ac78c6   Commit 81226e6
============================== ================ ================
Patterns (before compaction)   2,506 (3,722)    553 (583)
Detected, collapsed            161,596          161,602
Aborted                        30               24
Test time per die              72.8 ms          16.1 ms
Solver phase                   166 s            314 s
============================== ================ ================

Four faults that the first run detected are now aborted, and ten that it had left aborted are
detected. The untestable counts are unchanged.

Tester view and simulation
--------------------------

``build/atpg/fll_chip.stil`` holds the chain test and the 553 patterns with a 40 ns waveform
table (inputs at 0 ns, strobes at 30 ns, ``clk`` high from 35 to 39 ns). The testbench read that
file and applied every load, capture and unload to the final netlist with the SDF of each corner,
in seven runs side by side per corner. Every run passed without a timing-check violation::

    sim-slow-0.log: Scan patterns: PASS (loads 0 to 79, 79 captures, 409806 bits compared, 58886 cycles)
    sim-slow-6.log: Scan patterns: PASS (loads 480 to 553, 74 captures, 378436 bits compared, 403484 cycles)
    Timing checks sim-slow-0: PASS (no violation)
    Pattern simulation slow: PASS (chain test and 553 patterns in 7 runs, 2833842 bits compared, 403484 cycles)
    Pattern simulation fast: PASS (chain test and 553 patterns in 7 runs, 2833842 bits compared, 403484 cycles)

Each unload has 5,114 known bits of 5,800. The other 686 flops capture a macro output or sit
behind one, and their expected value is X. The two planted faults at slow failed as they must::

    flipped unload bit 0 of pattern 0 on line 207: H to L
    MISS pattern 0, cycle 1456: out_data[0] expected 0, got 1
    changed _40765_ from sg13g2_inv_1 to sg13g2_buf_1; pattern 0 detects _40765_/A stuck at 1
    MISS pattern 0, cycle 1850: out_data[1] expected 1, got 0

A run of consecutive loads starts from the setup values on the inputs that are not scan inputs,
where the tester holds the last capture's values during the shift. Shift uses only the scan
inputs, so this does not change what is compared.

Checks of the generator
-----------------------

- CI runs ``make atpg-selftest`` on a small hand-counted circuit (``tests/cases/atpg_small``, 120
  faults in 67 classes with one of each class), and its twin with one count changed, which must
  fail. It passed all 46 figures in two runs (random and solver, solver alone).
- 20 detected faults, picked at random, were confirmed by a full evaluation of good and faulty
  model on their recorded pattern.
- Every fault with a structural untestable class stayed undetected by the random patterns and by
  the final set (the run stops if one is detected). The compacted set detects the same number of
  faults as the full one.

Run times
---------

============================================ =====================
Step (4 threads, runs side by side)          Wall time
============================================ =====================
Flow to the final layout                     3.4 min
Capture model and fault list                 18 s
Venv, random patterns, solver, compaction    5.0 min (solver 281 s)
STIL file                                    1 s
GDS, fill and extraction (sign-off)          4.8 min
SDF at slow and fast                         1 s
Simulation, 14 runs side by side             19.5 min
Two planted-fault runs side by side          1.2 min
``make atpg`` in all, from a clean checkout  34.3 min
============================================ =====================

The pattern generator gave the same patterns in the release run as in the run at commit 81226e6,
byte for byte, and the STIL file is equal too.

Not done
--------

- The shift is not fault simulated, so the chain test's detections (the blocked ``SCD`` and
  ``SCE`` classes, and most clock-network faults) are not counted.
- No pattern pulses ``rst_n``, so the ``RESET_B`` stuck-at-1 faults stay blocked.
- The 24 aborted faults were not retried with a larger budget.
- The compacted-set check inside the generator has not been seen to fail on a bad input. The
  self-test covers the generator's classes and counts.
- Only stuck-at faults are targeted. Transition faults at the core clock are not.
- The core-side pins of the three clock pads are modelled as constant data inputs, so their six
  faults are classed as blocked or unused rather than as clock network.
