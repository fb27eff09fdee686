Scan test patterns: fault classes, chain test, reset and functional patterns
============================================================================

We classed every stuck-at fault of the final netlist by the usual definition, fault simulated the
chain test and a set of reset patterns besides the capture patterns, added a functional pattern
with ``test_mode`` = 0, wrote all of it as a STIL file and simulated that file on the final netlist
at slow and fast. The figures below come from the release 1.3 run, ``make atpg THREADS=8`` alone
from a clean checkout of commit bc327d8 (run record "Release 1.3"), whose final netlist is byte for
byte that of release 1.2. The capture model, the cycle models, the fault classes, the STIL view and
its testbench are described in the scripts' README (Scan test patterns).

What changed
------------

Release 1.2 stated a test coverage that left 6,816 classes in a macro's shadow out of the
denominator as if they were untestable by structure. They are untestable only because the patterns
take the macros as unknown, so they are ATPG-untestable and stay in it. By the usual definition the
release 1.2 figures give 161,602 / (198,133 - 23,446 - 4,744 - 1,232 - 269) = 95.9%. This release
changes five things:

- The clock network is in the capture model. A clock net carries whether edges arrive, and a flop
  without edges keeps its loaded value, so the 16,374 clock-network faults are simulated like any
  other. This adds 7,112 collapsed classes.
- The shadow class is split. Faults that only a macro's inputs observe, or only its outputs set up,
  stay in the denominator as ATPG-untestable. Faults behind the spare flops, which are on no chain,
  are unobservable by structure and are listed apart.
- The chain test is fault simulated through a model of the shift cycle, and a fault counts as
  detected by it only where it changes a strobed scan-out bit of the STIL file.
- Reset patterns pulse ``rst_n`` low with the test clock stopped, which the scan capture
  constraints allow between patterns (the tester changes ``rst_n`` only with the clock stopped).
- A fault that the capture constants block counts as untestable by structure only if no shift or
  reset cycle can reach it either. The others are exercised by the chain test or a reset pattern,
  and where those do not detect them they stay in the denominator.

The 24 faults left aborted were retried. The solver now gets a last pass at 200,000 conflicts.

Classes
-------

================================================= ================== ==================
Class                                             Release 1.2        Release 1.3
================================================= ================== ==================
Detected by the capture patterns                  161,602 (263,655)  167,699 (277,714)
Detected by the chain test                        (not simulated)    16,358 (18,908)
Detected by the reset pattern                     (none)             5,517 (6,462)
ATPG-untestable, macro shadow                     6,816 (15,179)     5,704 (14,325)
Aborted at the last budget                        24 (65)            10 (50)
Undetected, blocked in capture only               (in blocked)       2,544 (2,844)
Unobservable, spare flops                         (in the shadow)    840 (1,080)
Untestable, blocked by the test-mode constants    23,446 (27,057)    76 (298)
Untestable, tied                                  4,744 (5,593)      4,984 (6,193)
Untestable, unused output                         1,232 (1,773)      1,240 (1,816)
Untestable, redundant (SAT proof)                 269 (332)          273 (336)
Clock network, not modelled                       (16,372)           (none)
All                                               198,133 (330,026)  205,245 (330,026)
================================================= ================== ==================

Counts are collapsed classes with the uncollapsed faults in brackets. Every collapsed fault is
listed with its class, and a detected one with its pattern, in ``build/atpg/classes.txt``.

================================================== ================== ==================
Figure                                             Release 1.2        Release 1.3
================================================== ================== ==================
Test coverage, collapsed (aim 95%)                 95.9%              95.83%
Test coverage, uncollapsed (aim 95%)               (not computed)     94.62%, missed
Fault coverage, collapsed                          81.56%             92.36%
Fault coverage, uncollapsed                        79.89%             91.84%
Blocked by the test-mode constants, beside them    23,446 (27,057)    76 (298)
================================================== ================== ==================

Test coverage is detected over all faults less the tied, unused, blocked, redundant and spare-flop
ones, so 189,574 / 197,832 collapsed and 303,084 / 320,303 uncollapsed. The macro shadow, the
faults blocked in capture only and the aborted faults stay in the denominator. The release 1.2
figure is recomputed from its own counts by this definition, although it still counted as blocked
the scan path that the chain test exercises. Its uncollapsed fault coverage counted the
clock-network faults as undetected.

The collapsed figure meets the aim and the uncollapsed one misses it by 0.38 points. The two
classes that hold it down are the macro shadow (14,325 faults, 4.5% of the denominator) and the
faults blocked in capture that the chain test can't be shown to detect (2,844). Of the latter,
2,249 classes are a scan flop's ``SCE`` stuck at 0: the flop then takes its D in every shift
cycle, and where D carries a macro output or the Q of a flop without reset, the three-valued
simulation has an unknown in place of the chain's bit and credits no detection, although a
tester would see the chain break. The observation flops proposed below would lift the uncollapsed
figure above the aim.

The chain test detected 16,358 of the 19,389 classes that were still open and could reach a flop
or an output in the shift model at all: the ``SCD`` and ``SCE`` pins, the ``scan_en`` tree, the
``RESET_B`` stuck-at-0 faults that capture can't see, and the clock-network faults that capture left.
Every one of the 10,976 classes on a chain flop's ``SCD`` pin is detected, by a capture pattern or
the chain test, which the generator checks. The reset pattern loads every flop with 1 and detects
5,517 classes, nearly all of them ``RESET_B`` stuck at 1 and the reset tree. A second reset
pattern with a random load found nothing new and was dropped. Of the 23,446 classes that release
1.2 counted as blocked, 76 (298 faults) are blocked in every cycle, mostly the sides of the test
clock muxes and reset muxes that ``test_mode`` = 1 deselects and the ``link_clk`` and SPI clock
pins.

The ten aborted faults sit in five cones (``_35268_`` to ``_35293_``, ``_39604_``/``_39611_``,
``_33727_``, ``_43535_``, ``_44516_``); each was searched at 20,000 conflicts and then at 200,000::

    aborted at 200000 conflicts: _33727_/A2 stuck-at-0
    aborted at 200000 conflicts: _35268_/A stuck-at-1
    aborted at 200000 conflicts: _35272_/A stuck-at-1
    aborted at 200000 conflicts: _35272_/C stuck-at-0
    aborted at 200000 conflicts: _35277_/A stuck-at-0
    aborted at 200000 conflicts: _35293_/A stuck-at-0
    aborted at 200000 conflicts: _39604_/B stuck-at-1
    aborted at 200000 conflicts: _39611_/B stuck-at-1
    aborted at 200000 conflicts: _43535_/B1 stuck-at-1
    aborted at 200000 conflicts: _44516_/A stuck-at-0

Patterns and test time
----------------------

=========================================== ===================================================
Figure                                      Value
=========================================== ===================================================
Capture patterns                            582 (188 random, 450 from the solver, 638 before
                                            compaction)
Reset patterns                              1
Chain test                                  1 load and its unload
Functional pattern                          1,459 cycles
Scan cycles per die                         425,297 (3 setup, 585 loads of 726 cycles, 582
                                            captures, 1 reset of 2 cycles)
Test time per die at 25 MHz                 17.07 ms (17.01 ms of scan, 0.06 ms functional)
=========================================== ===================================================

The macros' functional inputs
-----------------------------

Release 2.1 built the observation flops proposed below into the 64-channel part, on every live
macro input, and its run record ("Release 2.1") gives the classes and the coverage that they
reached. What follows is the proposal as it stood at release 1.3, for the 48-channel part, where
it was not built.

No pattern of this release reaches the macros' functional inputs (review row D1). Patterns with
two or more captures that write a word through the functional port and read it back need a model
of each macro's write and read in the generator and a sequential search through the control
logic of the ring, banks and loop over several cycles. That was not done. Those faults stay in the
macro shadow class, in the denominator.

We propose observation flops instead: each macro input net that is not tied feeds an XOR tree of
eight inputs into one scan flop, clocked only in test. Two what-if runs of the generator on the
same netlist, with the macro inputs taken as observe points (``model.py --observe-macro-inputs``,
development runs outside the release, at a smaller retry budget), price the gain:

=========================================== ============== ================== ===================
Figure                                      As built       Functional inputs  All macro inputs
                                                           observed           observed
=========================================== ============== ================== ===================
Macro input nets to observe (not tied)      none           1,117              2,001
Observation scan flops (8 nets each)        none           140                251
XOR2 cells                                  none           977                1,750
Added cell area (XOR2 14.5 um2, scan flop   none           23,100 um2         41,300 um2
63.5 um2)
Macro shadow classes                        5,704          3,907              2,623
Macro shadow classes detected in addition   none           1,797              3,081
=========================================== ============== ================== ===================

The macros have 1,573 functional input pins (address, data, mask and the three enables) and 1,603
BIST and delay pins. 456 functional and 719 other pins are driven by tie cells, whose faults are
tied already. The added area is 3.5% or 6.3% of the 0.658 mm2 of standard cells. The chains grow
by 18 or 32 flops each, so the scan time grows by 2.5% or 4.4%. With all the macro inputs observed,
the 3,081 classes added to those detected would lift test coverage by about 1.6 points collapsed
and 2.8 points uncollapsed (the what-if runs' gain, measured before faults blocked in capture only
were moved into the denominator), so above the aim in both. ``make
atpg-macro-inputs`` reads the worst setup slack at those pins at slow in the functional mode as
2.583 ns and the worst hold slack as 0.276 ns (release 1.3 layout, sign-off's extraction). Their
drivers are mostly ``buf_2``, ``buf_4`` and the tie cells. One XOR2 input (5.3 fF at slow) and a
short wire add some 6 fF to each net, which at the drive of a ``buf_2`` costs in the order of
20 ps of setup and adds as much hold margin. That figure is an estimate from the Liberty pin
capacitance, not a timing run of the changed layout. The faults that only a macro's outputs set up
would need a test-mode bypass from the inputs to the read-data registers, on the read paths that
bind the clock, and we do not propose it.

Functional pattern
------------------

``functional_link`` holds both resets low for 4 cycles, waits 300 cycles for the memory clear,
writes ``CTRL.intake_en`` over SPI (4 tester cycles per SPI bit), sends one frame of channel 0
(header 0x0005, I 0x1234, Q 0x4321) and strobes every output for 1,000 more cycles. Its expected
outputs come from a recording run of the same pattern on the RTL with the kit's memory models, and
the record must hold exactly one result frame of channel 0::

    functional pattern: PASS (result frame 0013 0000 0df9 6d3b at cycle 1060 of 1459)

It is simulated, not fault simulated, so the faults it would detect (the ``link_clk`` side of the
test clock mux and the link reset synchronizer, review row D7) keep their blocked class.

Tester view and simulation
--------------------------

``build/atpg/fll_chip.stil`` holds two patterns. ``scan_patterns`` has the setup (with one
``rst_n`` pulse), the chain test, the 582 capture patterns and the reset pattern in the 40 ns scan
table (inputs at 0 ns, strobes at 30 ns, ``clk`` high from 35 to 39 ns). ``functional_link`` has
the functional pattern in a second 40 ns table (``link_clk`` high from 15 to 27 ns, ``clk`` from
35 to 39 ns, strobes at 38 ns). The testbench read that file and applied every cycle to the final
netlist with the SDF of each corner, the scan pattern in six runs side by side per corner and the
functional pattern in one. Every run passed without a timing-check violation::

    sim-slow-0.log: Scan patterns: PASS (loads 0 to 97, 97 captures and resets, 501858 bits compared, 71974 cycles)
    sim-slow-5.log: Scan patterns: PASS (loads 490 to 583, 94 captures and resets, 481402 bits compared, 425297 cycles)
    Pattern simulation slow: PASS (chain test and 583 patterns in 6 runs, 2987948 bits compared, 425297 cycles)
    Pattern simulation fast: PASS (chain test and 583 patterns in 6 runs, 2987948 bits compared, 425297 cycles)
    functional-slow: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    functional-fast: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    Timing checks functional-slow: PASS (no violation, 0 before 200 ns while the resets were held)

Each unload of a capture pattern has 5,096 known bits of 5,800. The other flops capture a macro
output or sit behind one, and their expected value is X. The three planted faults at slow failed
as they must::

    MISS pattern 0, cycle 1458: out_data[0] expected 0, got 1
    MISS pattern 0, cycle 1852: out_data[1] expected 1, got 0
    MISS functional_link, cycle 1061: out_valid expected 0, got 1

Checks of the generator
-----------------------

- CI runs ``make atpg-selftest`` on the hand-counted circuit (``tests/cases/atpg_small``, 120
  faults in 69 classes, now with detections by the chain test and by a reset pattern), and its twin
  with one count changed, which must fail. It compares 60 figures in two runs.
- The compacted set is simulated again from scratch and must detect exactly the classes of the
  full set. Without its last pattern (``make atpg-compaction-bad``) it fails::

      compaction check: FAIL (2 faults of the full set undetected, 0 detected only by the compacted set)

- Every class on a chain flop's ``SCD`` pin must be detected. The chain test without chain 3's
  scan-out strobes (``make atpg-chain-bad``) leaves that chain's classes undetected and fails::

      chain test check: FAIL (1326 of 1326 scan data classes undetected, first ['\\u_core.u_disc.center_loaded$_DFF_PN0_', 'SCD'])

- The sequence simulation stops if the good machine disagrees with a strobe it is given, so the
  shift model's chain test output equals the STIL file's.
- 20 detected faults, picked at random, were confirmed by a full evaluation of good and faulty
  model on their recorded pattern, and no fault of a structural class was detected by a capture
  pattern.

Not done
--------

- No pattern writes and reads a macro through its functional port, so the macros' functional
  inputs are tested by nothing (review row D1). The self-test has no multi-capture case.
- The functional pattern is not fault simulated.
- Ten faults stay aborted at 200,000 conflicts.
- Only stuck-at faults are targeted. Transition faults at the core clock are not.
- The chain test's detections rest on a three-valued shift model started from the tester view's
  reset, so a fault that only turns known values to X is not counted.
