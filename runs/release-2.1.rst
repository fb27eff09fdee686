Release 2.1
===========

Release 2.1 is the 64-channel part ``fll_chip64`` with observation points on its memories' inputs
(plan, section "Observation of the macros' inputs"). It was built from commit 6c7dbe1 in two clean
clones, each into an empty build folder, started together on the same machine: ``make signoff``
and ``make atpg THREADS=6``, which builds the flow it needs by itself. ``make signoff-release`` then
ran on the ``make signoff`` build. Nothing of the working tree's build folder was used.

Commit 9a4d9b2 holds the hand-off views and recorded figures of a pre-release build of commit
0e18b7c (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, whose views were copied into
``views/``), so that sign-off's rebuilt and record checks compare the release with it. The
pre-release run failed only the rebuilt check, against the views of release 2.0, and its own
checks found the layout equivalence inconclusive (section "Equivalence"), which 0879f5d and
432266d mended. A first release attempt from 432266d passed ``make signoff`` (SIGNOFF PASS, every
own check passed, 56.7 min), but its ``make atpg`` stopped at the planted fault on the hold
padding::

    A_ADDR[0] of \u_core.u_ring.g_macro[7].u_ram.u_macro is on net net2124, driven by sg13g2_inv_2 rebuffer2124 (Y)
    spoil: FAIL (sg13g2_inv_2 rebuffer2124 drives A_ADDR[0] of \u_core.u_ring.g_macro[7].u_ram.u_macro, and it is no hold padding cell)

The layout, not the trees, decides which address bits get padding, and in this one ring macro 7's
bit 0 has none. Commit 6c7dbe1 takes the first ring macro address pin behind a padding cell
instead, ring macro 7's bit 0 first, and the release was run again from it. All three 64-channel
builds, the pre-release one and both release ones, came out byte for byte equal::

    df6e8533d156e54c50a8bc83f32aa6c2f587865050ca91ffd73d102a810e32a6  build/fll_chip64/final.def
    ffe392e36086f11dd4af9cdb4271ace66b79ad9ac15e59e8666a03c16de880ba  build/fll_chip64/final.v

The 48-channel part was not rebuilt by ``make signoff CONFIG=fll_chip``. Its flow scripts changed,
but the step is off in its settings, and ``make final CONFIG=fll_chip THREADS=8`` in the ``make
atpg`` clone of 6c7dbe1, after that run, gave release 1.3's final DEF and netlist byte for byte::

    901f126eca75776e27a146af1dda4973a4b812393b94ea113fa3a0baebb8040c  build/fll_chip/final.def
    028c2f14ffb5e711828cee7681ac7e88c80373026fe92b661eae8b45261fd37a  build/fll_chip/final.v

so release 1.3's runs stand for it. Its sign-off configuration now holds the macro-power addition
that the common file held before, with the same figures.

=========================================== ============ ==========================================
Step                                        Wall time    Result
=========================================== ============ ==========================================
``make signoff``, 64 channels               51.1 min     exit 0, SIGNOFF PASS, every own check
                                                         passed and every bad-input run failed as
                                                         it must
``make atpg THREADS=6``, 64 channels        56.0 min     exit 0
``make signoff-release``, 64 channels       27.4 min     exit 0, SIGNOFF PASS with the release bars,
                                                         nothing open
=========================================== ============ ==========================================

``make check-handoff check-handoff-bad`` ran on the build of the first release attempt (432266d),
whose layout and views are byte for byte the release's: PASS, with all 16 mode and corner pairs of
the views equal to sign-off's timing (func at slow: setup 0.6699 ns, hold 0.2970 ns), and the
abstract without ``spi_miso`` failed as it must. Not run for this release: the kit's extra DRC
rules over the whole die (``make drc-extra-rules``, last run on the release 2.0 GDS) and the mutant
proof at 64 channels (``make mutant-proof``). The RTL and the mutants are unchanged.

Sign-off
--------

Sign-off's last lines, with the die-area goal of the locked limits in force::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fll_chip64: 30 passed; not applicable: lock, frozen, levels, faults

The run with the release bars on the same build ended::

    SIGNOFF PASS fll_chip64: 30 passed; not applicable: lock, frozen, levels, faults

Some lines of the first run's report, and figures from its ``report.json``::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 118 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  slack        78 of 78 items passed, 173 s
    PASS  clocks       26 of 26 items passed, 319 s
    PASS  ir           2 of 2 items passed, 508 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  lvs          26 of 26 items passed, 1687 s

    setup_slack_ns 0.66987, hold_slack_ns 0.087345, power_mw 189.03, macro_power_mw 136.28,
    clock_latency_ns 2.728, clock_skew_ns 0.244, utilisation_pct 52.93, placed_cells 53228

The lock check is not applicable in a clone, which has no lock folder beside it.

Worst path per mode and corner, against release 2.0 (sign-off's parasitics, 5% OCV, 0.23 ns setup
and 0.05 ns hold uncertainty):

============ ====== ====== ========== ========== ========================================================
Mode         Corner Check  2.0 ns     2.1 ns     Path in 2.1
============ ====== ====== ========== ========== ========================================================
func, mbist  slow   setup  +0.689     +0.670     ``u_fft.pass_shift[1]`` to ``u_lane0.sum_im_a[14]``
func, mbist  slow   hold   +0.301     +0.297     ``u_loop.ram_wdata[48]`` into the loop macro
func, mbist  fast   setup  +4.607     +4.625
func, mbist  fast   hold   +0.073     +0.087     ``u_ring.g_macro[6].read_request`` into ring macro 6
scan modes   slow   setup  +21.082    +20.390    ``u_spi_slave.miso`` to the ``spi_miso`` pad (scan_clk)
scan modes   fast   setup  +26.135    +25.856    as at slow
scan modes   both   hold   as func    as func
============ ====== ====== ========== ========== ========================================================

Setup in the functional modes lost 0.019 ns and in the scan modes 0.692 ns, while hold at fast
gained 0.014 ns. The clock tree explains most of it. The observation flops sit behind their clock
gates, and the tree builder, which balances every sink of ``core_clk``, now built 12 levels for
6,592 sinks where it built 9 for 6,285 (clock stage log). Our skew script puts the latest sink at 2.874 ns at slow, against 2.296
ns in release 2.0, and sign-off's latency grew from 2.14 to 2.73 ns. A path from a register to an
output pad, such as the scan modes' worst path to ``spi_miso``, loses that growth directly. Within
the core the later clock reaches both ends of a path. The functional worst path is now in the lanes
(+0.670 ns), where release 2.0's was a bank read (+0.689 ns). We did not rebuild the tree without
the observation flops to confirm the cause.

Clock tree
----------

Our skew script on sign-off's parasitics:

=============================== ================================== ==================================
Figure                          Release 2.0                        Release 2.1
=============================== ================================== ==================================
Skew at slow, macros included   0.314 ns                           0.243 ns
Skew at fast                    0.138 ns                           0.176 ns
Insertion delay, slow / fast    2.296 / 0.994 ns                   2.874 / 1.255 ns
Macro clock pins at slow        1.983 to 2.130 ns                  2.648 to 2.761 ns
Sign-off's skew (registers)     0.263 ns                           0.244 ns
=============================== ================================== ==================================

The skew at slow fell and the skew at fast rose by 0.038 ns, both well inside the 0.6 ns target, and
the insertion delay stays inside 3.5 ns. The fast skew's rise comes with the deeper tree, as above.
The observation flops are not among the sinks in the functional mode, where their gate is closed.

Observation points
------------------

The floorplan reports the starting utilization of the frozen netlist and the bound with the
observation points::

    Utilization at the floorplan: 52.0% of the core less the keep-out
    Utilization at the floorplan with the observation points: at most 53.4% (2431 live macro input
      pins, 307 trees, at most 53049 um2)

The floorplan check of the final DEF (working build, byte for byte the release's)::

    Utilization: 55.4% (cells 830993 um2, macros 1223691 um2, core less keep-out 3705658 um2; start 52%, at most 60%)
    Utilization with the observation points: 56.5% (1662 cells, 38217 um2)
    Scan chains: 8, lengths 819 820 819 820 820 819 820 820, 6557 of 6557 flops

The 1,662 cells are 307 observation flops (9 of them sized up by the repairs), 149 tie cells (the
repairs shared some), 1,180 XOR2 cells and 13 clock gates with their 13 tie cells. The check of the
trees in ``make signoff``::

    macros 13, live input pins 2431 on 1487 nets, trees 307 with 1487 inputs, clock gates 13,
      taps behind a branch buffer 23
    Observation taps: PASS
    MISS u_core.u_ring.g_macro[0].u_ram.u_macro A_ADDR[0]: net net17451 drives no tree of ring0
    MISS tree observe_ring0_t12_flop reads net12117, not a live input net of u_core.u_ring.g_macro[0].u_ram.u_macro
    The observation check failed on a tap moved upstream of the hold padding at its pin, as it must.

The flow's log of the step, at each stage where the taps follow the pins::

    Observation (insertion): 816 taps in 307 trees with 509 XOR cells
    Observation (placement): 1385 taps in 307 trees with 1078 XOR cells, 1112 taps placed anew, 306 trees rebuilt
    Observation (clock tree): 1478 taps in 307 trees with 1171 XOR cells, 207 taps placed anew, 161 trees rebuilt
    Observation (global route): 1487 taps in 307 trees with 1180 XOR cells, 33 taps placed anew, 31 trees rebuilt
    Observation (ECO): 1487 taps in 307 trees with 1180 XOR cells, 79 taps placed anew, 51 trees rebuilt

Layout
------

.. image:: fll_chip64-layout.png
   :alt: Final layout of the 64-channel part: pads, macros, the keep-out and the placed cells

.. image:: fll_chip64-congestion.png
   :alt: Congestion markers of the global route over the macros and blockages

The global route ended without overflow. Its report lists 770 congestion markers against 476 in
release 2.0 (1,172 gcell edges over the adjusted capacity by 2,107 tracks in all, each with tracks
still free), 696 of them beside the banks, most in the gap between banks 0 and 1 where release
2.0 had its markers too. The detailed route and the ECO ended with 0 violations (run record
"Observation points in the 64-channel layout" compares the placements that were tried).

Power and IR drop
-----------------

Sign-off's power of the ``workload`` bench run is 189.0 mW (184.6 mW in release 2.0): memories
136.3 mW, of which 111.2 mW is the fixed full-rate addition (9 x 8.73 + 4 x 8.15 mW, the trees'
0.33 and 0.25 mW included), clock tree 12.2 mW, registers 32.9 mW, combinational logic 7.3 mW and
pads 0.4 mW. The observation gate stays closed in the functional mode, so the observation flops
draw no clock power in the workload run, while their XOR trees toggle with the memories' inputs
and are counted twice, in the run and in the addition. At 1.25 times the power the worst drop
(``make ir-report``) is:

====== ============ ========== ========= ===================== ============================
Rail   2.0 (mV)     2.1 (mV)   2.1 (%)   At (x, y) um          Where
====== ============ ========== ========= ===================== ============================
VDD    12.80        13.24      1.103     (810.7, 2097.9)       ring pairs 3 and 4
VSS    11.50        11.71      0.976     (811.9, 2094.1)       the same region
====== ============ ========== ========= ===================== ============================

against 2% (24.0 mV). The grid current check's smallest margin is 35.7% on a Metal1 rail (38.2% in
release 2.0).

Equivalence
-----------

The pre-release run's own layout equivalence (``make equivalence-final``) ended inconclusive (exit
2): 532 registers of the final netlist had no partner in the synthesized one, and 176 compare
points rested on them and were not compared in full. The observation flops have no partner, and
the scan data pins of the registers after them in the chains are compared with the register pairs.
The comparison now takes a copy of the netlist in which those 307 scan pins are tied low
(``observation_cut.py``), which holds nothing functional, since ``scan_en`` and ``test_mode`` are
held at 0. The final netlist is then proved equal register by register (exit 0), and the copy with
the changed gate is found different (exit 1)::

    observation cut: 307 observation flops, 307 scan pins tied low
    The layout step found the changed gate, as it must.

A comparison with free registers proved the uncut netlist equal as well, but on the bad input it
ended inconclusive (exit 2) instead of finding the gate, so it was not taken. Sign-off's equiv and
rtl checks list the observation flops as inserted test points and passed.

Scan test patterns
------------------

``make atpg`` made the patterns from the release's final netlist, 6,557 scan flops (307 of them
observation flops) in 8 chains of 819 and 820 flops. The classes follow the usual definition (run
record "Scan test patterns: fault classes, chain test, reset and functional patterns" describes the
model). The memories' shadow is now split: the input side holds the faults that only a memory's
inputs would show, which the trees now observe, and the read-data side the faults that only a
memory's read data sets up or makes visible. Faults on the scan path that capture can't see count
as detected only where the fault simulation of the chain test, from the reset in ``test_setup`` and
a known load, detects them, and the rest stay undetected on their own line. Counts are collapsed,
with uncollapsed ones in brackets:

=========================================================== =================== ===================
Class                                                       Release 2.0         Release 2.1
=========================================================== =================== ===================
Detected by capture patterns                                177,046 (295,532)   185,990 (316,498)
Detected by the chain test                                  17,032 (19,733)     18,902 (21,526)
Detected by the reset pattern                               6,134 (7,392)       5,916 (6,892)
ATPG-untestable, macro shadow, input side                   6,680 (17,011) [1]_ 1,317 (1,337)
ATPG-untestable, macro shadow, read-data side                                   3,107 (6,416)
Undetected, scan path that the chain test misses            3,294 (3,709) [2]_  2,913 (3,275)
Aborted at 200,000 conflicts                                10 (10)             13 (13)
Unobservable, spare flops                                   742 (954)           742 (954)
Blocked by the test-mode constants in every cycle           75 (346)            99 (455)
Tied                                                        5,166 (6,298)       5,565 (6,826)
Unused output                                               1,113 (1,648)       1,112 (1,636)
Redundant                                                   390 (457)           377 (454)
All                                                         217,682 (353,090)   226,053 (366,282)
=========================================================== =================== ===================

.. [1] one class for both sides in release 2.0
.. [2] "blocked in capture only" in release 2.0, undetected by the chain test there too

::

    test coverage 96.63%, fault coverage 93.26% (collapsed)
    test coverage 96.90%, fault coverage 94.17% (uncollapsed)
    macro shadow, input side: 1317 collapsed (1337 uncollapsed), 0.60 points of test coverage (0.38 uncollapsed)
    macro shadow, read-data side: 3107 collapsed (6416 uncollapsed), 1.42 points of test coverage (1.80 uncollapsed)
    scan path: 21267 classes blocked in capture that a shift cycle reaches, 18354 detected by the chain test, 2913 undetected (3275 uncollapsed)
    compaction check: PASS (730 patterns detect the 185990 classes of the full set)
    chain test check: PASS (all 12344 scan data classes detected)
    observation: 307 scan flops behind 13 clock gates that test_mode opens, 1180 XOR2 cells,
      1271 of 1292 untied macro input nets taken, 0 reaching a tree an even number of times
    STIL: build/atpg-fll_chip64/fll_chip64.stil, 8 chains of 819 to 820 flops, shifted in 820 cycles,
      chain test and 731 patterns (1 of them reset patterns), 602528 cycles, 24.101 ms per die at 25 MHz;
      functional pattern 1459 cycles
    Pattern simulation slow: PASS (chain test and 731 patterns in 7 runs, 4205504 bits compared, 602528 cycles)
    Pattern simulation fast: PASS (chain test and 731 patterns in 7 runs, 4205504 bits compared, 602528 cycles)
    functional-slow: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    functional-fast: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    A_ADDR[5] of \u_core.u_ring.g_macro[7].u_ram.u_macro is on net net17340, driven by sg13g2_buf_1 hold18413 (X)
    hold18413/X stuck-at-0: class of hold16765/A stuck-at-0, detected pattern 0
    hold18413/X stuck-at-1: class of hold16765/A stuck-at-1, detected pattern 3
    MISS pattern 0, cycle 2329: out_data[7] expected 1, got 0
    Pattern simulation failed on the stuck padding cell in pattern 0, as it must.
    Pattern simulation failed on the flipped run, as it must.
    Pattern simulation failed on the changed run, as it must.
    Functional pattern simulation failed on the flipped result beat, as it must.
    Compaction check failed on the shortened set, as it must.
    Chain test check failed without chain 3's strobes, as it must.

Every one of the 16 simulations reported no timing-check violation. Test coverage rose from 95.25%
to 96.63% collapsed and from 93.96% to 96.90% uncollapsed, so both counts now meet the 95% aim.
The fault coverage rose from 91.97% to 93.26% and from 91.38% to 94.17%. The planted fault sits on
``hold18413``, the hold padding cell at ``A_ADDR[5]`` of ring macro 7: in this layout bit 0 has no
padding cell (the first release attempt above), so the generator takes the first padded address
bit. The test takes 602,528 scan cycles and 1,459 functional cycles at 40 ns, 24.16 ms per die,
against 22.86 ms in release 2.0, because each load shifts 820 flops instead of 782 and there are
six more patterns.

What is left untested:

- The read-data side (3,107 classes) needs a known read value from a memory, which the patterns
  don't model.
- 1,305 of the 1,317 classes on the input side are tie cells on the memories' constant pins (164
  per bank, 129 on the loop macro, 65 per ring macro), stuck at the value that they don't tie to.
  No tree reads a constant pin. The other 12 sit on 6 buffers and 6 inverters between two nets
  that one tree reads together, so a change of both leaves the tree's parity as it was. Seven XOR
  cells of such pairs are among the redundant classes.
- 21 of the 1,292 untied memory input nets that the generator counts are read by a tree through a
  buffer that a repair put on the branch to the tree, not at the net itself. The check of the trees
  accepts that form. We did not look up those nets' classes one by one.
- 2,913 classes on the scan path stay undetected, and 13 classes stay aborted.
